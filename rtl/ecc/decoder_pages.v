`default_nettype none

module decoder_pages #(
    parameter T_MAX = 24
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         link_hold,

    // pages from the dispatcher
    input  wire         page_valid,
    output wire         page_ready,
    input  wire [5:0]   page_slot,

    // finished pages
    output wire         result_valid,
    input  wire         result_ready,
    output wire [5:0]   result_slot,
    output wire [31:0]  result_status,
    output wire         busy,

    // switch client port
    output reg          req_valid,
    input  wire         req_ready,
    output reg          req_write,
    output reg          req_spare,
    output reg  [5:0]   req_slot,
    output reg  [8:0]   req_word,
    output reg  [63:0]  req_wdata,
    input  wire         rsp_valid,
    input  wire [63:0]  rsp_data,
    input  wire         rsp_error,

    // pool words to the ecc domain {page, error, sector, strength, data}
    output wire         data_valid,
    input  wire         data_ready,
    output wire [68:0]  data_word,

    // corrections and sector ends from the ecc domain
    input  wire         fix_valid,
    output wire         fix_ready,
    input  wire [21:0]  fix_word
);

    localparam [2:0] SECTORS_IN_FLIGHT = 3'd3;
    localparam [4:0] READS_IN_FLIGHT   = 5'd15;

    localparam [1:0] TAG_DATA   = 2'd0;
    localparam [1:0] TAG_HEADER = 2'd1;
    localparam [1:0] TAG_FIX    = 2'd2;

    // majority of eight copies: set in five or more, tie at four
    function [15:0] votes(input [63:0] field);
        integer b, copy;
        reg [3:0] count;
        begin
            for (b = 0; b < 8; b = b + 1) begin
                count = 4'd0;
                for (copy = 0; copy < 8; copy = copy + 1)
                    count = count + {3'd0, field[8 * copy + b]};
                votes[b]     = count >= 4'd5;
                votes[8 + b] = count == 4'd4;
            end
        end
    endfunction

    function [2:0] ones(input [3:0] mask);
        ones = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};
    endfunction

    function [5:0] larger(input [5:0] a, input [5:0] b);
        larger = a > b ? a : b;
    endfunction

    // two pages per decoder
    reg [1:0]  page_busy;
    reg [1:0]  page_done;
    reg [1:0]  page_sent;
    reg        older;
    reg [5:0]  slot     [0:1];
    reg        strength [0:1];
    reg [3:0]  lost     [0:1];
    reg [3:0]  ended    [0:1];
    reg [3:0]  failed   [0:1];
    reg [31:0] status   [0:1];

    // bits per sector, at {page, sector}
    reg [5:0]  applied  [0:7];
    reg [5:0]  parity   [0:7];

    wire [1:0] needs_read = page_busy & ~page_done & ~page_sent;

    // registered inputs
    reg        hold;
    reg        rsp_seen;
    reg [63:0] rsp_word;
    reg        rsp_bad;

    always @(posedge clk) begin
        hold     <= link_hold;
        rsp_seen <= rsp_valid && !rst;
        rsp_word <= rsp_data;
        rsp_bad  <= rsp_error;
    end

    // reader
    localparam [2:0] R_IDLE = 3'd0, R_HEADER = 3'd1, R_WAIT = 3'd2, R_DECIDE = 3'd3, R_STREAM = 3'd4,
                     R_ABORT = 3'd5;

    reg [2:0]  reader;
    reg        reader_page;
    reg [1:0]  header_issued;
    reg [1:0]  header_seen;
    reg [15:0] header_votes;
    reg        header_error;
    reg [3:0]  header_lost;
    reg [1:0]  sector;
    reg [7:0]  word;
    reg [2:0]  sectors_in_flight;
    reg [4:0]  reads_in_flight;

    wire aborting = reader == R_ABORT;
    wire abort    = hold && !aborting;

    assign page_ready = !rst && !hold && !aborting && page_busy != 2'b11 && needs_read == 2'b00;
    assign busy       = |page_busy;

    // stream order: data words 128s to 128s + 127, metadata 28 and 29, parity 7s + p
    wire       stream_strength = strength[reader_page];
    wire [7:0] sector_words    = 8'd134 + (sector == 2'd3 ? 8'd2 : 8'd0) + (stream_strength ? 8'd1 : 8'd0);
    wire [4:0] spare_index     = word[4:0];
    wire [4:0] parity_word     = {sector, 3'b000} - {3'b000, sector} + spare_index -
                                 (sector == 2'd3 ? 5'd2 : 5'd0);
    wire       stream_spare    = word[7];
    wire [8:0] stream_word     = !word[7] ? {sector, word[6:0]} :
                                 sector == 2'd3 && spare_index < 5'd2 ? {4'd0, 4'b1110, spare_index[0]} :
                                 {4'd0, parity_word};

    // header decision
    wire [7:0] strength_value = header_votes[7:0];
    wire       undecided      = header_votes[15:8] != 8'd0 || header_error;
    wire       erased         = !undecided && strength_value == 8'hFF;
    wire       decodable24    = !undecided && strength_value == 8'h18;
    wire       decodable32    = !undecided && strength_value == 8'h20 && T_MAX >= 32;

    // A request is loaded only into an empty register. This keeps req_ready
    // out of every path but the one that clears req_valid.
    reg        fix_wants_read;
    reg        fix_wants_write;
    reg        fix_page;
    reg [1:0]  fix_sector;
    reg        fix_spare;
    reg [8:0]  fix_address;
    reg [63:0] fix_mask;
    reg [63:0] fix_value;
    reg [2:0]  fix_bits;
    reg [7:0]  fix_entry;

    wire reads_room   = reads_in_flight < READS_IN_FLIGHT;
    wire reader_wants = (reader == R_HEADER && header_issued != 2'd2) ||
                        (reader == R_STREAM && (word != 8'd0 || sectors_in_flight < SECTORS_IN_FLIGHT));
    wire issue_fix    = !req_valid && (fix_wants_write || (fix_wants_read && reads_room));
    wire issue_reader = !req_valid && !issue_fix && reader_wants && reads_room && !hold;
    wire issue_read   = issue_reader || (issue_fix && !fix_wants_write);

    // tags of the reads in flight, in request order
    reg [4:0] tag_memory [0:15];
    reg [3:0] tag_write, tag_read;

    wire [4:0] issue_tag = issue_fix ? {TAG_FIX, 3'd0} :
                           reader == R_HEADER ? {TAG_HEADER, reader_page, 1'b0, header_issued[0]} :
                           {TAG_DATA, reader_page, sector};

    always @(posedge clk)
        if (issue_read)
            tag_memory[tag_write] <= issue_tag;

    wire [4:0] tag        = tag_memory[tag_read];
    wire       rsp_stream = rsp_seen && tag[4:3] == TAG_DATA;
    wire       rsp_header = rsp_seen && tag[4:3] == TAG_HEADER;
    wire       rsp_fix    = rsp_seen && tag[4:3] == TAG_FIX;

    assign data_valid = rsp_stream && !aborting;
    assign data_word  = {tag[2], rsp_bad, tag[1:0], strength[tag[2]], rsp_word};

    always @(posedge clk) begin
        if (req_valid && req_ready)
            req_valid <= 1'b0;

        if (issue_fix) begin
            req_valid <= 1'b1;
            req_write <= fix_wants_write;
            req_spare <= fix_spare;
            req_slot  <= slot[fix_page];
            req_word  <= fix_address;
            req_wdata <= fix_value;
        end else if (issue_reader) begin
            req_valid <= 1'b1;
            req_write <= 1'b0;
            req_slot  <= slot[reader_page];
            req_spare <= reader == R_HEADER ? 1'b1 : stream_spare;
            req_word  <= reader == R_HEADER ? {8'd15, header_issued[0]} : stream_word;
        end

        if (issue_read)
            tag_write <= tag_write + 4'd1;
        if (rsp_seen)
            tag_read <= tag_read + 4'd1;
        reads_in_flight <= reads_in_flight + {4'd0, issue_read} - {4'd0, rsp_seen};

        if (rst) begin
            req_valid       <= 1'b0;
            tag_write       <= 4'd0;
            tag_read        <= 4'd0;
            reads_in_flight <= 5'd0;
        end
    end

    // entries from the ecc domain, one held at a time
    reg        entry_valid;
    reg [21:0] entry;

    localparam [1:0] M_IDLE = 2'd0, M_READ = 2'd1, M_WAIT = 2'd2, M_WRITE = 2'd3;

    reg [1:0] fixer;

    wire entry_take = entry_valid && fixer == M_IDLE;
    wire entry_end  = entry[21];
    wire end_seen   = entry_take && entry_end && !aborting;
    wire end_page   = entry[20];
    wire [1:0] end_sector = entry[19:18];

    assign fix_ready = !rst && (!entry_valid || entry_take);

    always @(posedge clk) begin
        if (fix_ready) begin
            entry_valid <= fix_valid;
            entry       <= fix_word;
        end
        if (rst)
            entry_valid <= 1'b0;
    end

    // corrections, one read-modify-write at a time
    always @(posedge clk) begin
        case (fixer)
            M_IDLE:
                if (entry_take && !entry_end) begin
                    fix_page       <= entry[20];
                    fix_sector     <= entry[19:18];
                    fix_spare      <= entry[17];
                    fix_address    <= entry[16:8];
                    fix_mask       <= {60'd0, entry[3:0]} << {entry[7:5], entry[4], 2'b00};
                    fix_bits       <= ones(entry[3:0]);
                    fix_entry      <= 8'd1 << entry[20:18];
                    fix_wants_read <= 1'b1;
                    fixer          <= M_READ;
                end

            M_READ:
                if (issue_fix) begin
                    fix_wants_read <= 1'b0;
                    fixer          <= M_WAIT;
                end

            M_WAIT:
                if (rsp_fix) begin
                    // a word that reads back uncorrectable is left alone
                    fix_value <= rsp_word ^ fix_mask;
                    if (rsp_bad) begin
                        fixer <= M_IDLE;
                    end else begin
                        fix_wants_write <= 1'b1;
                        fixer           <= M_WRITE;
                    end
                end

            default:
                if (issue_fix) begin
                    fix_wants_write <= 1'b0;
                    fixer           <= M_IDLE;
                end
        endcase

        if (rst) begin
            fixer           <= M_IDLE;
            fix_wants_read  <= 1'b0;
            fix_wants_write <= 1'b0;
        end
    end

    wire fix_written = fixer == M_WRITE && issue_fix;
    wire fix_refused = fixer == M_WAIT && rsp_fix && rsp_bad;

    // The count of a written correction is added one cycle later, in the
    // counter of its sector only. The page's status reads the counters no
    // earlier than three cycles after the write.
    reg fix_counted;

    always @(posedge clk)
        fix_counted <= fix_written && !rst;

    // reader control
    wire        pick_page    = needs_read[older] ? older : ~older;
    wire        start_sector = reader == R_STREAM && issue_reader && word == 8'd0;
    wire        last_word    = reader == R_STREAM && issue_reader && word == sector_words - 8'd1;
    wire [15:0] word_votes   = votes(rsp_word);

    always @(posedge clk) begin
        sectors_in_flight <= sectors_in_flight + {2'd0, start_sector} - {2'd0, end_seen};

        if (rsp_header) begin
            if (tag[0]) begin
                header_lost <= rsp_bad ? 4'hF : word_votes[3:0] | word_votes[11:8];
            end else begin
                header_votes <= word_votes;
                header_error <= rsp_bad;
            end
            header_seen <= header_seen + 2'd1;
        end

        case (reader)
            R_IDLE:
                if (needs_read != 2'b00) begin
                    reader_page   <= pick_page;
                    header_issued <= 2'd0;
                    header_seen   <= 2'd0;
                    reader        <= R_HEADER;
                end

            R_HEADER:
                if (issue_reader) begin
                    header_issued <= header_issued + 2'd1;
                    if (header_issued == 2'd1)
                        reader <= R_WAIT;
                end

            R_WAIT:
                if (header_seen == 2'd2)
                    reader <= R_DECIDE;

            R_DECIDE: begin
                sector <= 2'd0;
                word   <= 8'd0;
                reader <= decodable24 || decodable32 ? R_STREAM : R_IDLE;
            end

            R_STREAM:
                if (issue_reader) begin
                    word <= word + 8'd1;
                    if (last_word) begin
                        word   <= 8'd0;
                        sector <= sector + 2'd1;
                        if (sector == 2'd3)
                            reader <= R_IDLE;
                    end
                end

            default:
                // the slot must hold every correction already taken before it is read again
                if (!hold && reads_in_flight == 5'd0 && fixer == M_IDLE && !req_valid && data_ready)
                    reader <= R_IDLE;
        endcase

        // a reset of either domain restarts every page whose sectors have not all ended
        if (abort) begin
            sectors_in_flight <= 3'd0;
            reader            <= R_ABORT;
        end

        if (rst) begin
            reader            <= R_IDLE;
            sectors_in_flight <= 3'd0;
        end
    end

    // The switch performs a write up to 21 cycles after taking it, so no
    // page is finished until that time has passed since the last write.
    reg  [4:0] write_age;
    wire       settled = write_age == 5'd0 && !(req_valid && req_write);

    always @(posedge clk)
        if (rst)
            write_age <= 5'd0;
        else if (req_valid && req_ready && req_write)
            write_age <= 5'd22;
        else if (write_age != 5'd0)
            write_age <= write_age - 5'd1;

    // page state
    localparam [1:0] F_IDLE = 2'd0, F_TOTALS = 2'd1, F_SUMS = 2'd2, F_STATUS = 2'd3;

    reg [1:0] finisher;
    reg       finish_page;
    reg [5:0] totals [0:3];
    reg [6:0] pair_sum [0:1];
    reg [5:0] pair_peak [0:1];

    wire [1:0] complete       = page_busy & ~page_done & {ended[1] == 4'hF, ended[0] == 4'hF};
    wire       take_page      = page_valid && page_ready;
    wire       new_page       = page_busy[0];
    wire       result_page    = page_done[older] ? older : ~older;
    wire       hand_over      = result_valid && result_ready;
    wire       other_stays    = page_busy[~new_page] && !(hand_over && result_page != new_page);

    assign result_valid  = page_done != 2'b00 && !rst;
    assign result_slot   = slot[result_page];
    assign result_status = status[result_page];

    wire [7:0] bits_total = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    wire [5:0] peak       = larger(pair_peak[0], pair_peak[1]);

    integer p, s;
    always @(posedge clk) begin
        // accept
        if (take_page) begin
            page_busy[new_page] <= 1'b1;
            page_done[new_page] <= 1'b0;
            page_sent[new_page] <= 1'b0;
            slot[new_page]      <= page_slot;
            ended[new_page]     <= 4'd0;
            failed[new_page]    <= 4'd0;
            for (s = 0; s < 4; s = s + 1) begin
                applied[{new_page, s[1:0]}] <= 6'd0;
                parity[{new_page, s[1:0]}]  <= 6'd0;
            end
        end

        // header decision
        if (reader == R_DECIDE) begin
            lost[reader_page]     <= header_lost;
            strength[reader_page] <= decodable32;
            if (!(decodable24 || decodable32)) begin
                status[reader_page]    <= {20'd0, header_lost, erased ? 4'h0 : 4'hF, 2'b00, erased ? 2'd1 : 2'd2};
                page_done[reader_page] <= 1'b1;
            end
        end
        if (last_word && sector == 2'd3)
            page_sent[reader_page] <= 1'b1;

        // corrections and sector ends
        for (s = 0; s < 8; s = s + 1)
            if (fix_counted && fix_entry[s])
                applied[s] <= applied[s] + {3'd0, fix_bits};
        if (fix_refused)
            failed[fix_page][fix_sector] <= 1'b1;
        if (end_seen) begin
            ended[end_page][end_sector]   <= 1'b1;
            failed[end_page][end_sector]  <= failed[end_page][end_sector] | entry[6];
            parity[{end_page, end_sector}] <= entry[5:0];
        end

        if (abort)
            for (p = 0; p < 2; p = p + 1)
                if (!page_done[p] && ended[p] != 4'hF) begin
                    page_sent[p] <= 1'b0;
                    ended[p]     <= 4'd0;
                    failed[p]    <= 4'd0;
                    for (s = 0; s < 4; s = s + 1)
                        parity[{p[0], s[1:0]}] <= 6'd0;
                end

        // status of a decoded page once every sector has ended
        case (finisher)
            F_IDLE:
                if (complete != 2'b00) begin
                    finish_page <= !complete[0];
                    finisher    <= F_TOTALS;
                end

            F_TOTALS: begin
                for (s = 0; s < 4; s = s + 1)
                    totals[s] <= failed[finish_page][s] ? 6'd0 :
                                 applied[{finish_page, s[1:0]}] + parity[{finish_page, s[1:0]}];
                finisher <= F_SUMS;
            end

            F_SUMS: begin
                pair_sum[0]  <= {1'b0, totals[0]} + {1'b0, totals[1]};
                pair_sum[1]  <= {1'b0, totals[2]} + {1'b0, totals[3]};
                pair_peak[0] <= larger(totals[0], totals[1]);
                pair_peak[1] <= larger(totals[2], totals[3]);
                finisher     <= F_STATUS;
            end

            default:
                if (settled) begin
                    status[finish_page]    <= {2'd0, peak, bits_total, 3'd0, strength[finish_page],
                                               lost[finish_page], failed[finish_page], 4'd0};
                    page_done[finish_page] <= 1'b1;
                    finisher               <= F_IDLE;
                end
        endcase

        // hand over
        if (hand_over) begin
            page_busy[result_page] <= 1'b0;
            page_done[result_page] <= 1'b0;
        end

        // the older page is read and answered first
        if (take_page)
            older <= other_stays ? ~new_page : new_page;
        else if (hand_over && page_busy[~result_page])
            older <= ~result_page;

        if (rst) begin
            page_busy <= 2'b00;
            page_done <= 2'b00;
            page_sent <= 2'b00;
            older     <= 1'b0;
            finisher  <= F_IDLE;
        end
    end

endmodule

`default_nettype wire
