`timescale 1ns / 1ps
`default_nettype none
// random words are used in part, and the counters are bench variables
// updated at the clock edges
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */

module ebr_modes_tb;

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition) passed++;
        else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    reg [31:0] state = 32'h2c1f_77a5;

    task automatic random(output [31:0] value);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        value = state;
    endtask

    reg write_clk = 1'b0;
    reg read_clk = 1'b0;
    always #4 write_clk = ~write_clk;
    always #5.65 read_clk = ~read_clk;

    // 36-bit mode with byte lanes
    reg  [3:0]  lanes = 4'd0;
    reg  [8:0]  write_address = 9'd0, read_address = 9'd0;
    reg  [35:0] write_data = 36'd0;
    reg         read = 1'b0;
    wire [35:0] wide_source, wide_mapped;

    ebr_wide_bytes wide_rtl (.write_clk (write_clk), .write (lanes), .write_address (write_address),
                             .write_data (write_data), .read_clk (read_clk), .read (read),
                             .read_address (read_address), .read_data (wide_source));
    ebr_wide_bytes_mapped wide_cells (.write_clk (write_clk), .write (lanes), .write_address (write_address),
                                      .write_data (write_data), .read_clk (read_clk), .read (read),
                                      .read_address (read_address), .read_data (wide_mapped));

    // the decoders' pool-word FIFO, 69 bits in two cells of 36
    reg         push = 1'b0, pop = 1'b0, write_reset = 1'b1, read_reset = 1'b1;
    reg  [68:0] push_data = 69'd0;
    wire        ready_source, ready_mapped, valid_source, valid_mapped;
    wire [68:0] front_source, front_mapped;

    dcfifo #(.WIDTH (69), .ADDR_WIDTH (9), .RAM_STYLE ("block")) fifo_rtl (
        .wr_clk (write_clk), .wr_rst (write_reset), .wr_valid (push), .wr_ready (ready_source),
        .wr_data (push_data), .rd_clk (read_clk), .rd_rst (read_reset), .rd_valid (valid_source),
        .rd_ready (pop), .rd_data (front_source));
    dcfifo_mapped fifo_cells (
        .wr_clk (write_clk), .wr_rst (write_reset), .wr_valid (push), .wr_ready (ready_mapped),
        .wr_data (push_data), .rd_clk (read_clk), .rd_rst (read_reset), .rd_valid (valid_mapped),
        .rd_ready (pop), .rd_data (front_mapped));

    // the processor's program memory without an image, read on port A only
    reg  [11:0] fetch_address = 12'd0;
    wire [31:0] word_source, word_mapped;

    cpu_program_memory rom_rtl (.clk (read_clk), .address (fetch_address), .rdata (word_source));
    cpu_program_memory_mapped rom_cells (.clk (read_clk), .address (fetch_address), .rdata (word_mapped));

    integer cycle;
    integer wide_errors = 0, wide_reads = 0, fifo_errors = 0, fifo_words = 0, rom_errors = 0;
    integer idle_loops = 0;
    reg [31:0] value;

    // writes to one half of the words while the other half is read, then the
    // other way round, so that no read meets a write to its word
    always @(posedge write_clk) begin
        random(value);
        lanes         <= value[3:0];
        write_address <= {cycle >= 1000, value[15:8]};
        random(value);
        write_data    <= {value[3:0], value};
        random(value);
        push          <= value[0] & ~write_reset;
        push_data     <= {value[4:0], value, value ^ 32'h5a5a_1234};
    end

    reg [35:0] wide_expected;
    always @(posedge read_clk) begin
        random(value);
        read          <= value[0];
        read_address  <= {cycle < 1000, value[15:8]};
        pop           <= value[1] | value[2];
        fetch_address <= value[31] ? 12'd0 : value[30:19];
        if (wide_source !== wide_mapped) begin
            wide_errors++;
            if (wide_errors < 4)
                $display("wide word %09h as written, %09h as mapped", wide_source, wide_mapped);
        end
        if (valid_source !== valid_mapped || ready_source !== ready_mapped ||
            (valid_source && front_source !== front_mapped)) begin
            fifo_errors++;
            if (fifo_errors < 4)
                $display("fifo %b %018h as written, %b %018h as mapped", valid_source, front_source,
                         valid_mapped, front_mapped);
        end
        if (valid_source && pop)
            fifo_words++;
        if (word_source !== word_mapped)
            rom_errors++;
        if (word_mapped == 32'h0000_006F)
            idle_loops++;
        if (read)
            wide_reads++;
    end

    initial begin
        cycle = 0;
        repeat (20) @(posedge read_clk);
        write_reset = 1'b0;
        read_reset  = 1'b0;
        for (cycle = 0; cycle < 2000; cycle++)
            @(posedge read_clk);
        check(wide_errors == 0, $sformatf("36-bit mode with byte lanes: %0d cycles differ, %0d reads",
                                          wide_errors, wide_reads));
        check(wide_reads > 500, $sformatf("36-bit mode: %0d reads", wide_reads));
        check(fifo_errors == 0, $sformatf("69-bit FIFO in two 36-bit cells: %0d cycles differ", fifo_errors));
        check(fifo_words > 500, $sformatf("69-bit FIFO: %0d words through", fifo_words));
        check(rom_errors == 0, $sformatf("program memory on port A: %0d reads differ", rom_errors));
        check(idle_loops > 0, $sformatf("program memory: the idle loop read %0d times", idle_loops));
        $display("%0d wide reads, %0d FIFO words, %0d reads of the idle loop", wide_reads, fifo_words,
                 idle_loops);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "mapped block RAM modes differ from their source");
        $finish;
    end

endmodule

`default_nettype wire
