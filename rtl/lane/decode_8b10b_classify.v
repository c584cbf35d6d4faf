`default_nettype none

module decode_8b10b_classify (
    input  wire [9:0] code,
    output reg  [7:0] data,
    output reg        k,
    output reg        six_found,
    output reg        four_found,
    output reg        k28,
    output reg        alternate,
    output wire       y_seven,
    output wire       alternate_after_negative,
    output wire       alternate_after_positive,
    output wire       six_positive,
    output wire       six_negative,
    output wire       six_high_first,
    output wire       six_low_first,
    output wire       four_positive,
    output wire       four_negative,
    output wire       four_high_first,
    output wire       four_low_first
);

`include "code_8b10b.vh"

    wire [5:0] six  = code[9:4];
    wire [3:0] four = code[3:0];

    integer    index;
    reg  [4:0] x;
    reg  [2:0] y;
    reg  [3:0] four_lookup;

    always @(*) begin
        // 6b sub-block
        x         = 5'd0;
        six_found = 1'b0;
        for (index = 0; index < 32; index = index + 1)
            if (six == code_6b(index[4:0]) ||
                (six == ~code_6b(index[4:0]) &&
                 (ones_6b(code_6b(index[4:0])) != 3'd3 || index == 7))) begin
                x         = index[4:0];
                six_found = 1'b1;
            end
        k28 = six == 6'b001111 || six == 6'b110000;
        if (k28) begin
            x         = 5'd28;
            six_found = 1'b1;
        end

        // 4b sub-block, K28 codes after 110000 are inverted
        four_lookup = (six == 6'b110000) ? ~four : four;
        y           = 3'd0;
        four_found  = 1'b0;
        alternate   = four_lookup == 4'b0111 || four_lookup == 4'b1000;
        for (index = 0; index < 8; index = index + 1)
            if (four_lookup == code_4b(index[2:0]) ||
                (four_lookup == ~code_4b(index[2:0]) &&
                 (ones_4b(code_4b(index[2:0])) != 3'd2 || index == 3))) begin
                y          = index[2:0];
                four_found = 1'b1;
            end
        if (k28 && (four_lookup == 4'b0110 || four_lookup == 4'b1001 ||
                    four_lookup == 4'b0101 || four_lookup == 4'b1010)) begin
            // the balanced K28.y codes follow the data table at positive disparity
            y = four_lookup == 4'b1001 ? 3'd1 :
                four_lookup == 4'b0101 ? 3'd2 :
                four_lookup == 4'b1010 ? 3'd5 : 3'd6;
        end
        if (alternate) begin
            y          = 3'd7;
            four_found = 1'b1;
        end

        k    = k28 || (alternate && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));
        data = {y, x};
    end

    // D.x.A7 replaces D.x.P7 where the primary code would make a run of five
    assign y_seven                  = y == 3'd7;
    assign alternate_after_negative = x == 5'd17 || x == 5'd18 || x == 5'd20;
    assign alternate_after_positive = x == 5'd11 || x == 5'd13 || x == 5'd14;

    // sub-block balance: more ones than zeros, or more zeros than ones
    assign six_positive    = ones_6b(six) > 3'd3;
    assign six_negative    = ones_6b(six) < 3'd3;
    assign six_high_first  = six == 6'b111000;
    assign six_low_first   = six == 6'b000111;
    assign four_positive   = ones_4b(four) > 3'd2;
    assign four_negative   = ones_4b(four) < 3'd2;
    assign four_high_first = four == 4'b1100;
    assign four_low_first  = four == 4'b0011;

endmodule

`default_nettype wire
