`default_nettype none

module ebr_wide_bytes (
    input  wire        write_clk,
    input  wire [3:0]  write,
    input  wire [8:0]  write_address,
    input  wire [35:0] write_data,
    input  wire        read_clk,
    input  wire        read,
    input  wire [8:0]  read_address,
    output reg  [35:0] read_data = 36'd0
);

    // four 9-bit lanes written alone, read on another clock
    (* ram_style = "block" *) reg [35:0] memory [0:511];

    integer index;
    initial
        for (index = 0; index < 512; index = index + 1)
            memory[index] = {index[8:0], ~index[8:0], index[8:0] ^ 9'h155, 9'h0f0};

    always @(posedge write_clk) begin
        if (write[0]) memory[write_address][8:0]   <= write_data[8:0];
        if (write[1]) memory[write_address][17:9]  <= write_data[17:9];
        if (write[2]) memory[write_address][26:18] <= write_data[26:18];
        if (write[3]) memory[write_address][35:27] <= write_data[35:27];
    end

    always @(posedge read_clk)
        if (read)
            read_data <= memory[read_address];

endmodule

`default_nettype wire
