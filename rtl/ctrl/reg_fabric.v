`default_nettype none

module reg_fabric #(
    parameter [31:0] VERSION    = 32'h0001_0000,
    parameter [31:0] CAPABILITY = 32'h0018_1801,
    parameter [0:0]  PRIMARY    = 1'b1,
    parameter        WATCHDOG_LOG2 = 26
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        host_valid,
    input  wire        host_write,
    input  wire [15:0] host_addr,
    input  wire [31:0] host_wdata,
    output wire        host_done,
    output wire [31:0] host_rdata,
    output wire        host_error,

    input  wire        cpu_valid,
    input  wire        cpu_write,
    input  wire [15:0] cpu_addr,
    input  wire [31:0] cpu_wdata,
    output wire        cpu_done,
    output wire [31:0] cpu_rdata,
    output wire        cpu_error,

    input  wire [7:0]  status,
    output reg  [15:0] soft_reset = 16'd0,
    output wire        cfg_reload,

    // port 0, port 1, sys, ecc
    input  wire [3:0]  domain_clk,
    input  wire [3:0]  domain_rst,
    output wire [3:0]  domain_valid,
    output wire [4*49-1:0] domain_request,
    input  wire [3:0]  domain_ready,
    input  wire [4*33-1:0] domain_response
);

    localparam DOMAIN_PORT0 = 0;
    localparam DOMAIN_PORT1 = 1;
    localparam DOMAIN_SYS   = 2;
    localparam DOMAIN_ECC   = 3;

    localparam RELOAD_CYCLES = 1024;

    // masters
    wire        reg_valid;
    wire        reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    reg         reg_done = 1'b0;
    reg  [31:0] reg_rdata = 32'd0;
    reg         reg_error = 1'b0;

    reg_arbiter arbiter (
        .clk        (clk),
        .rst        (rst),
        .host_valid (host_valid),
        .host_write (host_write),
        .host_addr  (host_addr),
        .host_wdata (host_wdata),
        .host_done  (host_done),
        .host_rdata (host_rdata),
        .host_error (host_error),
        .cpu_valid  (cpu_valid),
        .cpu_write  (cpu_write),
        .cpu_addr   (cpu_addr),
        .cpu_wdata  (cpu_wdata),
        .cpu_done   (cpu_done),
        .cpu_rdata  (cpu_rdata),
        .cpu_error  (cpu_error),
        .reg_valid  (reg_valid),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_done   (reg_done),
        .reg_rdata  (reg_rdata),
        .reg_error  (reg_error)
    );

    // address decode
    reg  [2:0] target;
    always @(*) begin
        target = 3'd7;
        casez (reg_addr[15:8])
            8'h00:       target = 3'd4;
            8'h01:       target = DOMAIN_PORT0;
            8'h02:       target = DOMAIN_PORT1;
            8'h1?, 8'h2?, 8'h3?, 8'h5?:
                         target = DOMAIN_SYS;
            8'h40:       target = DOMAIN_ECC;
            default:     target = 3'd7;
        endcase
    end

    // crossings
    wire [3:0]  cross_done;
    wire [3:0]  cross_error;
    wire [32:0] cross_response [0:3];
    reg  [3:0]  cross_valid = 4'd0;
    reg         busy = 1'b0;

    genvar domain;
    generate
        for (domain = 0; domain < 4; domain = domain + 1) begin : crossing
            wire [32:0] response;

            handshake_cdc #(
                .REQUEST_WIDTH  (49),
                .RESPONSE_WIDTH (33),
                .TIMEOUT        (256)
            ) cdc (
                .src_clk      (clk),
                .src_rst      (rst),
                .src_valid    (cross_valid[domain]),
                .src_request  ({reg_write, reg_addr, reg_wdata}),
                .src_done     (cross_done[domain]),
                .src_error    (cross_error[domain]),
                .src_response (response),
                .dst_clk      (domain_clk[domain]),
                .dst_rst      (domain_rst[domain]),
                .dst_valid    (domain_valid[domain]),
                .dst_request  (domain_request[49*domain +: 49]),
                .dst_ready    (domain_ready[domain]),
                .dst_response (domain_response[33*domain +: 33])
            );

            assign cross_response[domain] = response;
        end
    endgenerate

    reg [31:0] scratch = 32'd0;
    reg        confirmed = 1'b0;
    reg [255:0] host_words = 256'd0;

    // watchdog
    wire global_write = reg_valid & ~reg_done & ~busy & reg_write & (target == 3'd4);
    reg [WATCHDOG_LOG2-1:0] watchdog_count = {WATCHDOG_LOG2{1'b0}};
    reg [10:0]              reload_count = 11'd0;
    wire                    watchdog_restart = global_write && reg_addr[7:0] == 8'h1C;

    always @(posedge clk)
        if (rst) begin
            watchdog_count <= {WATCHDOG_LOG2{1'b0}};
            reload_count   <= 11'd0;
        end else begin
            if (watchdog_restart)
                watchdog_count <= {WATCHDOG_LOG2{1'b0}};
            else
                watchdog_count <= watchdog_count + 1'b1;

            if (!watchdog_restart && &watchdog_count)
                reload_count <= RELOAD_CYCLES[10:0];
            else if (reload_count != 11'd0)
                reload_count <= reload_count - 11'd1;
        end

    assign cfg_reload = reload_count != 11'd0;

    // lock and link flags come from other clocks
    wire [7:0] status_sync;

    sync_bus #(.WIDTH(8)) status_cross (
        .clk (clk),
        .d   (status),
        .q   (status_sync)
    );

    always @(posedge clk) begin
        reg_done  <= 1'b0;
        reg_error <= 1'b0;

        if (rst) begin
            busy        <= 1'b0;
            cross_valid <= 4'd0;
            soft_reset  <= 16'd0;
            confirmed   <= 1'b0;
            host_words  <= 256'd0;
        end else if (busy) begin
            if (|(cross_done & cross_valid)) begin
                busy        <= 1'b0;
                cross_valid <= 4'd0;
                reg_done    <= 1'b1;
                // the target's own error (no such register) and the
                // crossing's (reset or time-out) end the access alike
                reg_error   <= |(cross_error & cross_valid) | cross_response[target[1:0]][32];
                reg_rdata   <= cross_response[target[1:0]][31:0];
            end
        end else if (reg_valid & ~reg_done) begin
            if (target == 3'd4) begin
                reg_done  <= 1'b1;
                reg_rdata <= 32'd0;
                case (reg_addr[7:0])
                    8'h00: reg_rdata <= 32'h5353_5243;
                    8'h04: reg_rdata <= VERSION;
                    8'h08: reg_rdata <= CAPABILITY;
                    8'h0C: begin
                        reg_rdata <= scratch;
                        if (reg_write) scratch <= reg_wdata;
                    end
                    8'h10: begin
                        reg_rdata <= {16'd0, soft_reset};
                        if (reg_write) soft_reset <= reg_wdata[15:0];
                    end
                    8'h14: reg_rdata <= {24'd0, status_sync};
                    8'h18: begin
                        reg_rdata <= {30'd0, confirmed, PRIMARY};
                        if (reg_write & reg_wdata[1]) confirmed <= 1'b1;
                    end
                    8'h1C: reg_rdata <= {{(32 - WATCHDOG_LOG2){1'b0}}, watchdog_count};
                    8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C: begin
                        reg_rdata <= host_words[32 * reg_addr[4:2] +: 32];
                        if (reg_write) host_words[32 * reg_addr[4:2] +: 32] <= reg_wdata;
                    end
                    default: ;
                endcase
            end else if (target == 3'd7) begin
                reg_done  <= 1'b1;
                reg_error <= 1'b1;
            end else begin
                busy                     <= 1'b1;
                cross_valid[target[1:0]] <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
