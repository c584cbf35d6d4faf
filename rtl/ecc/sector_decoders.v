`default_nettype none

module sector_decoders #(
    parameter T_MAX = 24
) (
    input  wire         sys_clk,
    input  wire         sys_rst,
    input  wire         ecc_clk,
    input  wire         ecc_rst,

    input  wire         dec_valid,
    output wire         dec_ready,
    input  wire [5:0]   dec_slot,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [5:0]   res_slot,
    output wire [31:0]  res_status,

    output wire [1:0]   req_valid,
    input  wire [1:0]   req_ready,
    output wire [1:0]   req_write,
    output wire [1:0]   req_spare,
    output wire [11:0]  req_slot,
    output wire [17:0]  req_word,
    output wire [127:0] req_wdata,
    input  wire [1:0]   rsp_valid,
    input  wire [127:0] rsp_data,
    input  wire [1:0]   rsp_error,

    input  wire         reg_valid,
    input  wire [48:0]  reg_request,
    output wire         reg_ready,
    output reg  [32:0]  reg_response
);

    // decoders
    wire [1:0]  page_valid, page_ready, result_valid, result_ready, busy;
    wire [11:0] result_slot;
    wire [63:0] result_status;

    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : decoder
            sector_decoder #(.T_MAX(T_MAX)) unit (
                .sys_clk       (sys_clk),
                .sys_rst       (sys_rst),
                .ecc_clk       (ecc_clk),
                .ecc_rst       (ecc_rst),
                .page_valid    (page_valid[d]),
                .page_ready    (page_ready[d]),
                .page_slot     (dec_slot),
                .result_valid  (result_valid[d]),
                .result_ready  (result_ready[d]),
                .result_slot   (result_slot[6 * d +: 6]),
                .result_status (result_status[32 * d +: 32]),
                .busy          (busy[d]),
                .req_valid     (req_valid[d]),
                .req_ready     (req_ready[d]),
                .req_write     (req_write[d]),
                .req_spare     (req_spare[d]),
                .req_slot      (req_slot[6 * d +: 6]),
                .req_word      (req_word[9 * d +: 9]),
                .req_wdata     (req_wdata[64 * d +: 64]),
                .rsp_valid     (rsp_valid[d]),
                .rsp_data      (rsp_data[64 * d +: 64]),
                .rsp_error     (rsp_error[d])
            );
        end
    endgenerate

    // dispatch: an idle decoder first, else in turn
    reg  page_turn;
    wire choose_one = !page_ready[0] ||
                      (page_ready[1] && (busy[0] != busy[1] ? busy[0] : page_turn));

    assign dec_ready  = |page_ready;
    assign page_valid = {dec_valid && choose_one, dec_valid && !choose_one} & page_ready;

    always @(posedge sys_clk)
        if (sys_rst)
            page_turn <= 1'b0;
        else if (dec_valid && dec_ready)
            page_turn <= ~choose_one;

    // results, held in one register
    reg        result_full;
    reg [5:0]  result_slot_out;
    reg [31:0] result_status_out;
    reg        result_turn;

    wire result_free = !result_full || res_ready;
    wire result_one  = !result_valid[0] || (result_valid[1] && result_turn);

    assign result_ready = {result_free && result_one, result_free && !result_one} & result_valid;
    assign res_valid    = result_full && !sys_rst;
    assign res_slot     = result_slot_out;
    assign res_status   = result_status_out;

    always @(posedge sys_clk) begin
        if (result_free) begin
            result_full <= |result_valid;
            if (|result_valid) begin
                result_slot_out   <= result_one ? result_slot[11:6] : result_slot[5:0];
                result_status_out <= result_one ? result_status[63:32] : result_status[31:0];
                result_turn       <= ~result_one;
            end
        end
        if (sys_rst) begin
            result_full <= 1'b0;
            result_turn <= 1'b0;
        end
    end

    // counts of every result handed over, carried to the register block
    reg        count_valid;
    reg [18:0] count_record;
    reg [1:0]  busy_flags;
    wire       count_ready;

    always @(posedge sys_clk) begin
        count_valid  <= res_valid && res_ready;
        count_record <= {result_status_out[1:0],
                         {2'd0, result_status_out[4]} + {2'd0, result_status_out[5]} +
                         {2'd0, result_status_out[6]} + {2'd0, result_status_out[7]},
                         result_status_out[23:16], result_status_out[29:24]};
        busy_flags   <= busy;
    end

    wire        record_valid;
    wire [18:0] record;

    // A record that meets a full or resetting FIFO is dropped rather than
    // holding up the results, so pages handed over while the ecc domain is in
    // reset are not counted.
    dcfifo #(.WIDTH(19), .ADDR_WIDTH(4)) counts (
        .wr_clk   (sys_clk),
        .wr_rst   (sys_rst),
        .wr_valid (count_valid),
        .wr_ready (count_ready),
        .wr_data  (count_record),
        .rd_clk   (ecc_clk),
        .rd_rst   (ecc_rst),
        .rd_valid (record_valid),
        .rd_ready (1'b1),
        .rd_data  (record)
    );

    wire unused_ready = &{1'b0, count_ready};

    wire [1:0] busy_sync;

    sync_bit busy_0_cross (.clk(ecc_clk), .d(busy_flags[0]), .q(busy_sync[0]));
    sync_bit busy_1_cross (.clk(ecc_clk), .d(busy_flags[1]), .q(busy_sync[1]));

    // register block
    reg [31:0] pages_decoded;
    reg [31:0] sectors_decoded;
    reg [31:0] bits_corrected;
    reg [31:0] sectors_lost;
    reg [31:0] pages_erased;
    reg [31:0] pages_unknown;
    reg [5:0]  peak_sector;

    reg answered;

    wire        write      = reg_request[48];
    wire [7:0]  address    = reg_request[39:32];
    wire        in_block   = reg_request[47:40] == 8'h40;
    wire        peak_clear = reg_valid && !answered && write && in_block && address == 8'h1C;
    wire [1:0]  record_kind = record[18:17];
    wire        unused_request = &{1'b0, reg_request[31:0]};

    always @(posedge ecc_clk) begin
        if (record_valid) begin
            if (record_kind == 2'd0) begin
                pages_decoded   <= pages_decoded + 32'd1;
                sectors_decoded <= sectors_decoded + 32'd4;
                bits_corrected  <= bits_corrected + {24'd0, record[13:6]};
                sectors_lost    <= sectors_lost + {29'd0, record[16:14]};
            end
            if (record_kind == 2'd1)
                pages_erased <= pages_erased + 32'd1;
            if (record_kind == 2'd2)
                pages_unknown <= pages_unknown + 32'd1;
        end

        if (peak_clear)
            peak_sector <= 6'd0;
        else if (record_valid && record_kind == 2'd0 && record[5:0] > peak_sector)
            peak_sector <= record[5:0];

        if (ecc_rst) begin
            pages_decoded   <= 32'd0;
            sectors_decoded <= 32'd0;
            bits_corrected  <= 32'd0;
            sectors_lost    <= 32'd0;
            pages_erased    <= 32'd0;
            pages_unknown   <= 32'd0;
            peak_sector     <= 6'd0;
        end
    end

    // offsets 0x00 to 0x1C of the block at 0x4000, word aligned
    wire       listed = in_block && address[7:5] == 3'd0 && address[1:0] == 2'd0;
    reg [31:0] read_data;

    always @(*)
        case (address[4:2])
            3'd0:    read_data = {16'd0, T_MAX[7:0], 6'd0, busy_sync};
            3'd1:    read_data = pages_decoded;
            3'd2:    read_data = sectors_decoded;
            3'd3:    read_data = bits_corrected;
            3'd4:    read_data = sectors_lost;
            3'd5:    read_data = pages_erased;
            3'd6:    read_data = pages_unknown;
            default: read_data = {26'd0, peak_sector};
        endcase

    reg answer;

    assign reg_ready = answer && !ecc_rst;

    always @(posedge ecc_clk) begin
        answer <= 1'b0;
        if (ecc_rst) begin
            answered <= 1'b0;
        end else if (reg_valid && !answered) begin
            answered     <= 1'b1;
            answer       <= 1'b1;
            reg_response <= {!listed, listed ? read_data : 32'd0};
        end else if (!reg_valid) begin
            answered <= 1'b0;
        end
    end

endmodule

`default_nettype wire
