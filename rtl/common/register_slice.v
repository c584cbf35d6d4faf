`default_nettype none

module register_slice #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid = 1'b0,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data = {WIDTH{1'b0}}
);

    reg             skid_valid = 1'b0;
    reg [WIDTH-1:0] skid_data = {WIDTH{1'b0}};

    // in_ready never depends on out_ready, so no path crosses the slice
    assign in_ready = ~skid_valid;

    always @(posedge clk) begin
        if (out_ready | ~out_valid) begin
            if (skid_valid) begin
                out_valid  <= 1'b1;
                out_data   <= skid_data;
                skid_valid <= 1'b0;
            end else begin
                out_valid <= in_valid;
                out_data  <= in_data;
            end
        end else if (in_valid & ~skid_valid) begin
            skid_valid <= 1'b1;
            skid_data  <= in_data;
        end

        if (rst) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
