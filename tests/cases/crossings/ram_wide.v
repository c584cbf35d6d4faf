`default_nettype none

module ram_wide (
    input  wire        clk_a,
    input  wire        clk_b,
    output reg  [35:0] out = 36'd0
);

    // 36 bits wide, so synthesis takes one DP16KD in its 36-bit mode, which
    // writes through DIA and DIB on CLKA and reads through DOA and DOB on CLKB
    (* ram_style = "block" *) reg [35:0] memory [0:511];
    reg [8:0]  write_address = 9'd0;
    reg [35:0] write_data = 36'd0;
    reg [8:0]  read_address = 9'd0;
    reg [35:0] read_data;

    always @(posedge clk_a) begin
        write_address <= write_address + 9'd1;
        write_data    <= write_data + 36'h3_0000_0005;
        memory[write_address] <= write_data;
    end

    always @(posedge clk_b) begin
        read_address <= read_address + 9'd1;
        read_data    <= memory[read_address];
        out          <= read_data;
    end

endmodule

`default_nettype wire
