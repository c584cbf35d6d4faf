`default_nettype none

module decode_8b10b_resolve (
    input  wire six_found,
    input  wire four_found,
    input  wire k28,
    input  wire alternate,
    input  wire k,
    input  wire y_seven,
    input  wire alternate_after_negative,
    input  wire alternate_after_positive,
    input  wire six_positive,
    input  wire six_negative,
    input  wire six_high_first,
    input  wire six_low_first,
    input  wire four_positive,
    input  wire four_negative,
    input  wire four_high_first,
    input  wire four_low_first,
    input  wire rd_in,
    input  wire rd_known,
    output wire violation,
    output wire rd_out
);

    // disparity after each sub-block, rd 1 is positive (IEEE 802.3, 36.2.4.4):
    // positive after more ones than zeros and after 000111 or 0011, negative
    // after more zeros than ones and after 111000 or 1100, else unchanged
    wire rd_middle = (six_positive | six_low_first) ? 1'b1 :
                     (six_negative | six_high_first) ? 1'b0 : rd_in;

    assign rd_out = (four_positive | four_low_first) ? 1'b1 :
                    (four_negative | four_high_first) ? 1'b0 : rd_middle;

    wire six_error = six_positive ? rd_in :
                     six_negative ? !rd_in :
                     (six_high_first & rd_in) | (six_low_first & !rd_in);
    wire four_error = ((four_positive | four_high_first) & rd_middle) |
                      ((four_negative | four_low_first) & !rd_middle);

    wire needs_alternate = (!rd_middle & alternate_after_negative) |
                           (rd_middle & alternate_after_positive);

    assign violation = !six_found || !four_found ||
                       (!k28 && alternate && !k && !needs_alternate) ||
                       (y_seven && !alternate && (k28 || needs_alternate)) ||
                       (rd_known && (six_error || four_error));

endmodule

`default_nettype wire
