`default_nettype none

module ram_wide_address (
    input  wire        clk_a,
    input  wire        clk_b,
    output reg  [35:0] out = 36'd0
);

    // the read address comes from the write clock
    (* ram_style = "block" *) reg [35:0] memory [0:511];
    reg [8:0]  write_address = 9'd0;
    reg [35:0] write_data = 36'd0;
    reg [8:0]  read_address = 9'd0;
    reg [35:0] read_data;

    always @(posedge clk_a) begin
        write_address <= write_address + 9'd1;
        write_data    <= write_data + 36'h3_0000_0005;
        memory[write_address] <= write_data;
        read_address  <= write_address - 9'd8;
    end

    always @(posedge clk_b) begin
        read_data    <= memory[read_address];
        out          <= read_data;
    end

endmodule

`default_nettype wire
