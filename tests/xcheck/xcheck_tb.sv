`timescale 1ns / 1ps
`default_nettype none

module xcheck_tb;

    localparam real RESET_RELEASE_NS = 1000.0;
`ifndef XCHECK_WINDOW_NS
    `define XCHECK_WINDOW_NS 1000.0
`endif
`ifndef XCHECK_END_NS
    `define XCHECK_END_NS 20000.0
`endif
    localparam real CHECK_FROM_NS = RESET_RELEASE_NS + `XCHECK_WINDOW_NS;
    localparam real END_NS        = `XCHECK_END_NS;
    localparam GROUPS = 29;

    reg ref_clk = 1'b0;
    reg reset_n = 1'b0;

    always #10 ref_clk = ~ref_clk;

    // board: idle links and flash, pulls on the released pins
    wire [4:0]  p0_tx_p, p1_tx_p;
    wire [63:0] dq;
    wire [7:0]  cle, ale, we_n, re_n, wp_n;
    wire [31:0] ce_n;
    wire        spi_miso, cfg_cs_n, cfg_mosi, cfg_reload_n;

    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : dq_pull
            pulldown (dq[index]);
        end
    endgenerate

    pullup (spi_miso);
    pullup (cfg_reload_n);

    recorder_top dut (
        .ref_clk      (ref_clk),
        .reset_n      (reset_n),
        .p0_tx_p      (p0_tx_p),
        .p0_rx_p      (5'b00000),
        .p1_tx_p      (p1_tx_p),
        .p1_rx_p      (5'b00000),
        .f0_dq (dq[7:0]),   .f0_cle (cle[0]), .f0_ale (ale[0]), .f0_we_n (we_n[0]), .f0_re_n (re_n[0]),
        .f0_wp_n (wp_n[0]), .f0_ce_n (ce_n[3:0]),   .f0_rb_n (4'hF),
        .f1_dq (dq[15:8]),  .f1_cle (cle[1]), .f1_ale (ale[1]), .f1_we_n (we_n[1]), .f1_re_n (re_n[1]),
        .f1_wp_n (wp_n[1]), .f1_ce_n (ce_n[7:4]),   .f1_rb_n (4'hF),
        .f2_dq (dq[23:16]), .f2_cle (cle[2]), .f2_ale (ale[2]), .f2_we_n (we_n[2]), .f2_re_n (re_n[2]),
        .f2_wp_n (wp_n[2]), .f2_ce_n (ce_n[11:8]),  .f2_rb_n (4'hF),
        .f3_dq (dq[31:24]), .f3_cle (cle[3]), .f3_ale (ale[3]), .f3_we_n (we_n[3]), .f3_re_n (re_n[3]),
        .f3_wp_n (wp_n[3]), .f3_ce_n (ce_n[15:12]), .f3_rb_n (4'hF),
        .f4_dq (dq[39:32]), .f4_cle (cle[4]), .f4_ale (ale[4]), .f4_we_n (we_n[4]), .f4_re_n (re_n[4]),
        .f4_wp_n (wp_n[4]), .f4_ce_n (ce_n[19:16]), .f4_rb_n (4'hF),
        .f5_dq (dq[47:40]), .f5_cle (cle[5]), .f5_ale (ale[5]), .f5_we_n (we_n[5]), .f5_re_n (re_n[5]),
        .f5_wp_n (wp_n[5]), .f5_ce_n (ce_n[23:20]), .f5_rb_n (4'hF),
        .f6_dq (dq[55:48]), .f6_cle (cle[6]), .f6_ale (ale[6]), .f6_we_n (we_n[6]), .f6_re_n (re_n[6]),
        .f6_wp_n (wp_n[6]), .f6_ce_n (ce_n[27:24]), .f6_rb_n (4'hF),
        .f7_dq (dq[63:56]), .f7_cle (cle[7]), .f7_ale (ale[7]), .f7_we_n (we_n[7]), .f7_re_n (re_n[7]),
        .f7_wp_n (wp_n[7]), .f7_ce_n (ce_n[31:28]), .f7_rb_n (4'hF),
        .spi_sck      (1'b0),
        .spi_cs_n     (1'b1),
        .spi_mosi     (1'b0),
        .spi_miso     (spi_miso),
        .cfg_cs_n     (cfg_cs_n),
        .cfg_mosi     (cfg_mosi),
        .cfg_miso     (1'b1),
        .cfg_reload_n (cfg_reload_n)
    );

    wire cfg_mclk = dut.processor.configuration_clock.MCLK;

    // watched pins
    string       name [0:GROUPS-1];
    reg          unknown [0:GROUPS-1];
    real         known_from [0:GROUPS-1];
    integer      misses [0:GROUPS-1];
    integer      changes [0:GROUPS-1];
    integer      reported = 0;
    reg          sample = 1'b0;

    task automatic watch(input [4:0] group, input is_unknown, input string value);
        begin
            if (is_unknown && !unknown[group]) begin
                unknown[group] = 1'b1;
                if ($realtime >= CHECK_FROM_NS) begin
                    misses[group] = misses[group] + 1;
                    if (reported < 20)
                        $display("FAIL %0t ns: %0s = %0s", $realtime, name[group], value);
                    reported = reported + 1;
                end
            end else if (!is_unknown && unknown[group]) begin
                unknown[group]    = 1'b0;
                known_from[group] = $realtime;
            end
        end
    endtask

`define WATCH(GROUP, LABEL, SIGNAL) \
    initial name[GROUP] = LABEL; \
    always @(SIGNAL or posedge sample) watch(GROUP, ^(SIGNAL) === 1'bx, $sformatf("%b", SIGNAL)); \
    always @(SIGNAL) if ($realtime >= CHECK_FROM_NS) changes[GROUP] = changes[GROUP] + 1;

    generate
        for (index = 0; index < 8; index = index + 1) begin : channel
            `WATCH(index, $sformatf("f%0d_control", index),
                   {ce_n[4*index +: 4], cle[index], ale[index], we_n[index], re_n[index], wp_n[index]})
            `WATCH(8 + index, $sformatf("f%0d_dq", index), dq[8*index +: 8])
        end
    endgenerate
    `WATCH(16, "p0_tx_p", p0_tx_p)
    `WATCH(17, "p1_tx_p", p1_tx_p)
    `WATCH(18, "spi_miso", spi_miso)
    `WATCH(19, "cfg_cs_n", cfg_cs_n)
    `WATCH(20, "cfg_mosi", cfg_mosi)
    `WATCH(21, "cfg_mclk", cfg_mclk)
    `WATCH(22, "cfg_reload_n", cfg_reload_n)
    `WATCH(23, "core_locked", dut.core_locked)
    `WATCH(24, "tx_locked", dut.tx_locked)
    `WATCH(25, "sys_rst", dut.sys_rst)
    `WATCH(26, "cpu_rst", dut.cpu_rst)
    `WATCH(27, "word_rst", dut.word_rst)
    `WATCH(28, "channel_rst", dut.channel_rst)

    integer group;

    initial begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            unknown[group]    = 1'b1;
            known_from[group] = -1.0;
            misses[group]     = 0;
            changes[group]    = 0;
        end
        #0.001;
        sample = 1'b1;
        #0.001;
        sample = 1'b0;
    end

    // every group is sampled again when the window opens, and one still
    // unknown then counts as a miss
    initial begin
        #(CHECK_FROM_NS);
        sample = 1'b1;
        #0.001;
        sample = 1'b0;
        for (group = 0; group < GROUPS; group = group + 1)
            if (unknown[group]) begin
                misses[group] = misses[group] + 1;
                $display("FAIL %0t ns: %0s still unknown when the window opens", $realtime, name[group]);
            end
    end

    integer passed, failed;

    initial begin
        #(RESET_RELEASE_NS);
        reset_n = 1'b1;
        #(END_NS - RESET_RELEASE_NS);

        passed = 0;
        failed = 0;
        $display("window from %0.0f ns to %0.0f ns, reset released at %0.0f ns",
                 CHECK_FROM_NS, END_NS, RESET_RELEASE_NS);
        for (group = 0; group < GROUPS; group = group + 1) begin
            if (unknown[group])
                misses[group] = misses[group] + 1;
            $display("%0s %0s: known from %0.1f ns, %0d changes and %0d unknown in the window",
                     misses[group] == 0 ? "ok  " : "FAIL", name[group],
                     unknown[group] ? -1.0 : known_from[group], changes[group], misses[group]);
            if (misses[group] == 0)
                passed = passed + 1;
            else
                failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "unknown control outputs after the reset release");
        $finish;
    end

endmodule

`default_nettype wire
