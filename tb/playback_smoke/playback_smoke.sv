`timescale 1ns/1ps

module playback_smoke;

    // clocks: sys_clk 100 MHz, the two word clocks near 125 MHz and apart
    logic       clk = 1'b0;
    logic [1:0] word_clk = 2'b00;
    always #5 clk = ~clk;
    always #4 word_clk[0] = ~word_clk[0];
    always #3.993 word_clk[1] = ~word_clk[1];

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // +fault=hard_as_port wires every port reset to the hard reset too, so the
    // count is lost. +fault=corrupt flips one bit of one pool word.
    // +fault=slow_decoders halves the decoders' rate. Each must fail.
    string fault = "none";

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok)
            passed++;
        else begin
            failed++;
            if (failed < 20)
                $display("FAIL at %0t ns: %s", $time / 1000, what);
        end
    endfunction

    // resets
    logic       rst = 1'b1;
    logic [1:0] hard_request = 2'b11;
    logic [1:0] port_request = 2'b00;
    logic [1:0] word_hard_rst = 2'b11;
    logic [1:0] word_rst = 2'b11;

    for (genvar p = 0; p < 2; p++) begin : reset_drive
        always @(posedge word_clk[p]) begin
            word_hard_rst[p] <= hard_request[p] | (fault == "hard_as_port" && port_request[p]);
            word_rst[p]      <= hard_request[p] | port_request[p];
        end
    end

    // dut
    logic        reg_valid = 1'b0;
    logic [48:0] reg_request = 49'd0;
    logic        reg_ready;
    logic [32:0] reg_response;
    logic        rd_valid;
    logic        rd_ready = 1'b0;
    logic [11:0] rd_superblock;
    logic [10:0] rd_page;
    logic [3:0]  rd_tag;
    logic        done_valid = 1'b0;
    logic        done_ready;
    logic [3:0]  done_tag = 4'd0;
    logic [5:0]  done_slot = 6'd0;
    logic [4:0]  done_die = 5'd0;
    logic [5:0]  done_block_page = 6'd0;
    logic [31:0] done_status = 32'd0;
    logic        ret_valid;
    logic        ret_ready = 1'b0;
    logic [5:0]  ret_slot;
    logic        req_valid;
    logic        req_ready = 1'b0;
    logic        req_write, req_spare;
    logic [5:0]  req_slot;
    logic [8:0]  req_word;
    logic [63:0] req_wdata;
    logic        rsp_valid = 1'b0;
    logic [63:0] rsp_data = 64'd0;
    logic        rsp_error = 1'b0;
    logic [1:0]  push_valid, push_ready;
    logic [68:0] push_data;
    logic [31:0] taken_words;
    logic [1:0]  reset_event, hard_event, in_reset;
    logic [1:0]  src_valid, src_ready, src_last;
    logic [2:0]  src_vc [0:1];
    logic [8:0]  src_length [0:1];
    logic [31:0] src_data [0:1];

    playback_engine engine (
        .clk             (clk),
        .rst             (rst),
        .reg_valid       (reg_valid),
        .reg_request     (reg_request),
        .reg_ready       (reg_ready),
        .reg_response    (reg_response),
        .rd_valid        (rd_valid),
        .rd_ready        (rd_ready),
        .rd_superblock   (rd_superblock),
        .rd_page         (rd_page),
        .rd_tag          (rd_tag),
        .done_valid      (done_valid),
        .done_ready      (done_ready),
        .done_tag        (done_tag),
        .done_slot       (done_slot),
        .done_die        (done_die),
        .done_block_page (done_block_page),
        .done_status     (done_status),
        .ret_valid       (ret_valid),
        .ret_ready       (ret_ready),
        .ret_slot        (ret_slot),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_write       (req_write),
        .req_spare       (req_spare),
        .req_slot        (req_slot),
        .req_word        (req_word),
        .req_wdata       (req_wdata),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data),
        .rsp_error       (rsp_error),
        .push_valid      (push_valid),
        .push_ready      (push_ready),
        .push_data       (push_data),
        .taken_words     (taken_words),
        .reset_event     (reset_event),
        .hard_event      (hard_event),
        .in_reset        (in_reset)
    );

    for (genvar p = 0; p < 2; p++) begin : senders
        playback_sender sender (
            .sys_clk       (clk),
            .sys_rst       (rst),
            .push_valid    (push_valid[p]),
            .push_ready    (push_ready[p]),
            .push_data     (push_data),
            .taken_words   (taken_words[16*p +: 16]),
            .reset_event   (reset_event[p]),
            .hard_event    (hard_event[p]),
            .in_reset      (in_reset[p]),
            .word_clk      (word_clk[p]),
            .word_rst      (word_rst[p]),
            .word_hard_rst (word_hard_rst[p]),
            .src_valid     (src_valid[p]),
            .src_ready     (src_ready[p]),
            .src_vc        (src_vc[p]),
            .src_length    (src_length[p]),
            .src_data      (src_data[p]),
            .src_last      (src_last[p])
        );
    end

    // register port
    task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
        @(posedge clk);
        reg_valid   <= 1'b1;
        reg_request <= {write, addr, data};
        do @(posedge clk); while (!reg_ready);
        rdata = reg_response[31:0];
        error = reg_response[32];
        reg_valid <= 1'b0;
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        reg_access(1'b1, addr, data, rdata, error);
        check(!error, $sformatf("write of 0x%04x answered with an error", addr));
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
        bit error;
        reg_access(1'b0, addr, 32'd0, rdata, error);
        check(!error, $sformatf("read of 0x%04x answered with an error", addr));
    endtask

    task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string name);
        logic [31:0] rdata;
        bit error;
        reg_access(1'b0, addr, 32'd0, rdata, error);
        check(!error && rdata == value,
              $sformatf("%s reads 0x%08x (error %0d), expected 0x%08x", name, rdata, error, value));
    endtask

    task automatic reg_refused(input bit write, input logic [15:0] addr, input logic [31:0] data,
                               input string what);
        logic [31:0] rdata;
        bit error;
        reg_access(write, addr, data, rdata, error);
        check(error, $sformatf("%s answered without an error", what));
    endtask

    // flash image: page kind, valid bytes, flags and sector masks
    typedef struct {
        int kind;
        int bytes;
        bit last;
        int lost;
        int past;
    } page_info_t;

    page_info_t special[int];

    function automatic page_info_t page_info(int superblock, int n);
        page_info_t info;
        if (special.exists(superblock * 2048 + n))
            return special[superblock * 2048 + n];
        info.kind  = 0;
        info.bytes = 4096;
        info.last  = 0;
        info.lost  = 0;
        info.past  = 0;
        return info;
    endfunction

    function automatic int page_words(page_info_t info);
        if (info.bytes < 1 || info.bytes > 4096)
            return 1024;
        return (info.bytes + 3) / 4;
    endfunction

    function automatic logic [31:0] link_word(int superblock, int n, int j);
        return 32'(((superblock * 2048 + n) * 1024 + j) * 32'h9E37_79B1 + 32'h0101_0101 * j);
    endfunction

    function automatic int popcount4(int value);
        return (value & 1) + ((value >> 1) & 1) + ((value >> 2) & 1) + ((value >> 3) & 1);
    endfunction

    // reference of the playback rules: expected pages per port and counters
    typedef struct {
        int superblock;
        int n;
        int vc;
        int words;
        int lost;
        bit optional;
    } expected_page_t;

    expected_page_t expected[2][$];
    int expect_pages_sent = 0;
    longint expect_words_sent = 0;
    int expect_sectors_lost = 0;
    int expect_unreadable = 0;
    int expect_ended_erased = 0;
    int expect_extents_done = 0;

    function automatic void expect_extent(int superblock, int first, int count, int port, int vc,
                                          bit stop, bit optional);
        for (int i = 0; i < count; i++) begin
            page_info_t info = page_info(superblock, first + i);
            expected_page_t page;
            if (info.kind == 1) begin
                if (!optional) expect_ended_erased++;
                return;
            end
            if (info.kind >= 2) begin
                if (!optional) begin
                    expect_unreadable++;
                    if (i == count - 1) expect_extents_done++;
                end
                continue;
            end
            page.superblock = superblock;
            page.n          = first + i;
            page.vc         = vc;
            page.words      = page_words(info);
            page.lost       = popcount4(info.lost | info.past);
            page.optional   = optional;
            expected[port].push_back(page);
            if (!optional) begin
                expect_pages_sent++;
                expect_words_sent += page.words;
                expect_sectors_lost += page.lost;
            end
            if (stop && info.last) begin
                if (!optional) expect_extents_done++;
                return;
            end
            if (i == count - 1 && !optional)
                expect_extents_done++;
        end
    endfunction

    // pool and slot ownership
    bit          slot_owned[48];
    logic [63:0] slot_data[48][512];
    logic [63:0] slot_meta[48];
    int          slots_owned = 0;
    bit          corrupted = 0;

    function automatic void fill_slot(int slot, int superblock, int n);
        page_info_t info = page_info(superblock, n);
        int words = page_words(info);
        for (int w = 0; w < 512; w++) begin
            logic [31:0] low  = (2 * w < words) ? link_word(superblock, n, 2 * w) : 32'hFFFF_FFFF;
            logic [31:0] high = (2 * w + 1 < words) ? link_word(superblock, n, 2 * w + 1) : 32'hFFFF_FFFF;
            slot_data[slot][w] = {high, low};
        end
        slot_meta[slot] = {8'h00, 7'd0, info.last, 16'(info.bytes), 32'(superblock * 2048 + n)};
    endfunction

    // file engine stand-in: reads at a chosen latency, results out of order
    typedef struct {
        int  tag;
        int  superblock;
        int  n;
        longint due;
    } pending_read_t;

    pending_read_t pending[$];
    bit     decoder_rate = 0;
    longint decoder_free[2] = '{0, 0};
    int     reads_taken = 0;
    int     read_latency = 12300;
    int     decode_time = 11500;
    int     fast_latency_min = 100;
    int     fast_latency_span = 1500;
    bit     tag_busy[8];
    int     last_tag = -1;
    int     pages_held = 0;
    int     pages_held_peak = 0;

    always @(posedge clk) begin
        rd_ready <= ($urandom % 4) != 0 && !rst;

        if (rd_valid && rd_ready) begin
            pending_read_t read;
            longint ready_at;
            check(!tag_busy[rd_tag[2:0]] && rd_tag[3] == 1'b0,
                  $sformatf("request with tag %0d still in flight", rd_tag));
            tag_busy[rd_tag[2:0]] = 1;

            // entries in turn modulo eight, at most six from request to return
            if (last_tag >= 0)
                check(int'(rd_tag) == (last_tag + 1) % 8, $sformatf("request with tag %0d after tag %0d", rd_tag, last_tag));
            last_tag = int'(rd_tag);
            pages_held++;
            if (pages_held > pages_held_peak) pages_held_peak = pages_held;
            check(pages_held <= 6, $sformatf("%0d pages held from request to return, the read-ahead is 6", pages_held));

            read.tag        = rd_tag;
            read.superblock = rd_superblock;
            read.n          = rd_page;
            if (decoder_rate) begin
                // channel read, then the earlier free of the two decoders
                int pick;
                ready_at = cycle + read_latency;
                pick = decoder_free[0] <= decoder_free[1] ? 0 : 1;
                if (decoder_free[pick] > ready_at)
                    ready_at = decoder_free[pick];
                ready_at += (fault == "slow_decoders") ? 2 * decode_time : decode_time;
                decoder_free[pick] = ready_at;
                read.due = ready_at;
            end else
                read.due = cycle + fast_latency_min + ($urandom % fast_latency_span);
            pending.push_back(read);
            reads_taken++;
        end

        if (done_valid && done_ready)
            done_valid <= 1'b0;
        else if (!done_valid) begin
            int pick;
            pick = -1;
            foreach (pending[i])
                if (pending[i].due <= cycle && (pick < 0 || pending[i].due < pending[pick].due))
                    pick = i;
            if (pick >= 0) begin
                int slot;
                page_info_t info;
                slot = -1;
                info = page_info(pending[pick].superblock, pending[pick].n);
                for (int s = 47; s >= 0; s--)
                    if (!slot_owned[s]) slot = s;
                check(slot >= 0, "no free slot for a read");
                slot_owned[slot] = 1;
                slots_owned++;
                fill_slot(slot, pending[pick].superblock, pending[pick].n);
                done_valid      <= 1'b1;
                done_tag        <= 4'(pending[pick].tag);
                done_slot       <= 6'(slot);
                done_die        <= 5'(pending[pick].n % 32);
                done_block_page <= 6'(pending[pick].n / 32);
                done_status     <= {8'd0, 8'd0, 4'd0, 4'(info.lost), 4'(info.past), 2'd0, 2'(info.kind)};
                tag_busy[pending[pick].tag] = 0;
                pending.delete(pick);
            end
        end

        ret_ready <= ($urandom % 3) != 0 && !rst;
        if (ret_valid && ret_ready) begin
            check(slot_owned[ret_slot], $sformatf("slot %0d returned but not held", ret_slot));
            slot_owned[ret_slot] = 0;
            slots_owned--;
            pages_held--;
        end
    end

    // switch stand-in: in-order responses 14 to 29 cycles after acceptance
    typedef struct {
        longint      due;
        logic [63:0] data;
    } response_t;

    response_t responses[$];
    longint    last_due = 0;
    int        pool_reads = 0;

    always @(posedge clk) begin
        req_ready <= ($urandom % 5) != 0 && !rst;
        rsp_valid <= 1'b0;

        if (req_valid && req_ready) begin
            response_t response;
            check(!req_write, "playback wrote to the pool");
            check(slot_owned[req_slot], $sformatf("read of slot %0d that playback does not hold", req_slot));
            if (req_spare) begin
                check(req_word == 9'd29, $sformatf("spare read of word %0d", req_word));
                response.data = slot_meta[req_slot];
            end else
                response.data = slot_data[req_slot][req_word];
            pool_reads++;
            if (fault == "corrupt" && pool_reads == 3000 && !req_spare) begin
                response.data[17] = ~response.data[17];
                corrupted = 1;
            end
            response.due = cycle + 14 + ($urandom % 16);
            if (response.due <= last_due)
                response.due = last_due + 1;
            last_due = response.due;
            responses.push_back(response);
        end

        if (responses.size() != 0 && responses[0].due <= cycle) begin
            rsp_valid <= 1'b1;
            rsp_data  <= responses[0].data;
            void'(responses.pop_front());
        end
    end

    // data link stand-ins: the transmit source rules of the data link
    // The first word is taken three cycles after the offer or later, words
    // follow in consecutive cycles, a port reset abandons a partial frame,
    // and the retry buffer drains at two words in five cycles.
    longint words_received[2] = '{0, 0};
    longint frames_received[2] = '{0, 0};
    int     optional_pages[2] = '{0, 0};
    int     optional_words = 0;
    int     optional_lost = 0;
    int     seen_superblock[2] = '{0, 0};
    int     frames_cut[2] = '{0, 0};
    realtime first_word_time[2];
    realtime last_word_time[2];

    for (genvar p = 0; p < 2; p++) begin : links
        logic        accepting = 1'b0;
        logic        building = 1'b0;
        int          offer_cycles = 0;
        int          backlog = 0;
        int          drain_phase = 0;
        logic [31:0] frame_words[$];
        logic [2:0]  frame_vc;
        logic [8:0]  frame_length;
        int          word_position = 0;
        logic        valid_last = 1'b0;
        logic [2:0]  vc_last;
        logic [8:0]  length_last;

        assign src_ready[p] = accepting & ~word_rst[p];

        // compare one received word with the expected pages
        function automatic void receive(logic [2:0] vc, logic [31:0] data);
            while (expected[p].size() != 0) begin
                expected_page_t page = expected[p][0];
                logic [31:0] want = link_word(page.superblock, page.n, word_position);
                if (page.optional && word_position == 0 && (data != want || vc != page.vc)) begin
                    void'(expected[p].pop_front());
                    continue;
                end
                seen_superblock[p] = page.superblock;
                check(data == want && vc == 3'(page.vc),
                      $sformatf("port %0d word %0d: superblock %0d page %0d word %0d is 0x%08x on VC %0d, expected 0x%08x on VC %0d",
                                p, words_received[p], page.superblock, page.n, word_position, data, vc, want, page.vc));
                word_position++;
                if (word_position == page.words) begin
                    word_position = 0;
                    if (page.optional) begin
                        optional_pages[p]++;
                        optional_words += page.words;
                        optional_lost  += page.lost;
                    end
                    void'(expected[p].pop_front());
                end
                return;
            end
            check(0, $sformatf("port %0d word 0x%08x received past the expected pages", p, data));
        endfunction

        always @(posedge word_clk[p]) begin
            // rules of the source
            if (!word_rst[p] && valid_last && !src_valid[p] && offer_cycles != 0)
                check(0, $sformatf("port %0d withdrew an offer", p));
            if (!word_rst[p] && src_valid[p] && valid_last && offer_cycles != 0)
                check(src_vc[p] == vc_last && src_length[p] == length_last,
                      $sformatf("port %0d changed VC or length on offer", p));
            if (!word_rst[p] && accepting && building)
                check(src_valid[p], $sformatf("port %0d word missing inside a frame", p));

            valid_last  = src_valid[p];
            vc_last     = src_vc[p];
            length_last = src_length[p];

            // retry buffer drain
            drain_phase = (drain_phase + 1) % 5;
            if (backlog > 0 && (drain_phase == 0 || drain_phase == 2))
                backlog--;

            if (word_rst[p]) begin
                if (building)
                    frames_cut[p]++;
                accepting    <= 1'b0;
                building     = 0;
                offer_cycles = 0;
                frame_words.delete();
            end else if (src_valid[p] && src_ready[p]) begin
                if (!building) begin
                    frame_vc     = src_vc[p];
                    frame_length = src_length[p];
                    check(frame_length >= 1 && frame_length <= 256,
                          $sformatf("port %0d frame length %0d", p, frame_length));
                end
                frame_words.push_back(src_data[p]);
                building = 1;
                if (src_last[p] || frame_words.size() == int'(frame_length)) begin
                    check(src_last[p] && frame_words.size() == int'(frame_length),
                          $sformatf("port %0d src_last at word %0d of %0d", p, frame_words.size(), frame_length));
                    foreach (frame_words[i])
                        receive(frame_vc, frame_words[i]);
                    if (words_received[p] == 0)
                        first_word_time[p] = $realtime;
                    last_word_time[p] = $realtime;
                    words_received[p] += frame_words.size();
                    frames_received[p]++;
                    backlog += frame_words.size() + 2;
                    frame_words.delete();
                    building = 0;
                    offer_cycles = 0;
                    accepting <= 1'b0;
                end
            end else if (src_valid[p] && !accepting) begin
                offer_cycles++;
                // the link may refuse for a while: no credit, link down
                if (offer_cycles >= 3 && backlog < 8 * 258 && ($urandom % 8) != 0)
                    accepting <= 1'b1;
            end
        end
    end

    // restarts of the push stage, and those inside a page
    int restarts = 0;
    int restarts_inside = 0;

    always @(posedge clk)
        if (engine.push_state == 3'd4) begin
            restarts++;
            if (!engine.hard_pending[engine.active_port] && engine.restart_distance[10:8] != 3'd0)
                restarts_inside++;
        end

    // port resets in mid traffic
    bit storm = 0;
    int port_resets = 0;

    initial begin
        wait (storm);
        while (storm) begin
            repeat (2000 + $urandom % 6000) @(posedge word_clk[0]);
            if (!storm) break;
            port_request[0] <= 1'b1;
            repeat (1 + $urandom % 200) @(posedge word_clk[0]);
            port_request[0] <= 1'b0;
            port_resets++;
        end
    end

    function automatic int expected_left(int port);
        int words = 0;
        foreach (expected[port][i])
            if (!expected[port][i].optional)
                words += expected[port][i].words;
        if (expected[port].size() != 0 && !expected[port][0].optional)
            words -= port == 0 ? links[0].word_position : links[1].word_position;
        return words;
    endfunction

    task automatic wait_idle(input int limit_us, input string what);
        logic [31:0] status;
        int waited = 0;
        do begin
            repeat (1000) @(posedge clk);
            waited += 10;
            reg_read(16'h5004, status);
        end while ((status[0] || expected_left(0) != 0 || expected_left(1) != 0) && waited < limit_us);
        check(!status[0] && expected_left(0) == 0 && expected_left(1) == 0,
              $sformatf("%s: not finished after %0d us (status 0x%08x, %0d and %0d words missing)",
                        what, limit_us, status, expected_left(0), expected_left(1)));
    endtask

    task automatic push_extent(int superblock, int first, int count, int port, int vc, bit stop);
        reg_write(16'h5008, 32'(superblock));
        reg_write(16'h500C, {4'd0, 12'(count), 5'd0, 11'(first)});
        reg_write(16'h5010, {23'd0, stop, 1'b0, 3'(vc), 3'd0, 1'(port)});
        reg_write(16'h5014, 32'd1);
    endtask

    initial begin
        logic [31:0] rdata;
        real rate;

        void'($value$plusargs("fault=%s", fault));
        if (fault != "none")
            $display("planted fault: %s", fault);

        // extent features
        special[20 * 2048 + 7] = '{kind: 0, bytes: 1001, last: 0, lost: 5, past: 2};
        special[20 * 2048 + 9] = '{kind: 0, bytes: 4096, last: 1, lost: 0, past: 0};
        special[21 * 2048 + 3] = '{kind: 2, bytes: 4096, last: 0, lost: 0, past: 0};
        special[21 * 2048 + 4] = '{kind: 3, bytes: 4096, last: 0, lost: 0, past: 0};
        special[21 * 2048 + 8] = '{kind: 0, bytes: 2000, last: 1, lost: 8, past: 0};
        special[21 * 2048 + 15] = '{kind: 1, bytes: 65535, last: 1, lost: 15, past: 0};
        special[22 * 2048 + 100] = '{kind: 0, bytes: 4, last: 0, lost: 0, past: 0};
        special[22 * 2048 + 101] = '{kind: 0, bytes: 3, last: 0, lost: 0, past: 0};
        special[22 * 2048 + 102] = '{kind: 0, bytes: 0, last: 0, lost: 0, past: 1};
        special[23 * 2048 + 2046] = '{kind: 0, bytes: 1025, last: 0, lost: 0, past: 0};

        repeat (20) @(posedge clk);
        rst <= 1'b0;
        hard_request <= 2'b00;
        repeat (10) @(posedge clk);

        // registers after reset, and refused accesses
        reg_expect(16'h5000, 32'd0, "CONTROL after reset");
        reg_expect(16'h5004, 32'd0, "STATUS after reset");
        reg_refused(1'b0, 16'h5030, 32'd0, "read of unlisted 0x5030");
        reg_refused(1'b0, 16'h5002, 32'd0, "read of unaligned 0x5002");
        reg_refused(1'b0, 16'h2100, 32'd0, "read outside the block");
        reg_write(16'h500C, {4'd0, 12'd0, 5'd0, 11'd0});
        reg_refused(1'b1, 16'h5014, 32'd1, "push of an extent of no pages");
        reg_write(16'h500C, {4'd0, 12'd10, 5'd0, 11'd2040});
        reg_refused(1'b1, 16'h5014, 32'd1, "push of an extent past page 2,047");
        reg_expect(16'h500C, {4'd0, 12'd10, 5'd0, 11'd2040}, "EXTENT_PAGES read back");
        reg_write(16'h5018, 32'd77);
        reg_expect(16'h5018, 32'd0, "PAGES_SENT after a write");

        // rate at the decoders' rate
        decoder_rate = 1;
        reg_write(16'h5000, 32'd1);
        expect_extent(10, 0, 96, 0, 2, 0, 0);
        push_extent(10, 0, 96, 0, 2, 0);
        wait_idle(20000, "rate extent");
        rate = real'(words_received[0]) * 4.0 / ((last_word_time[0] - first_word_time[0]) / 1000.0);
        $display("rate: %0d words in %0.1f us, %0.1f MB/s against 40 MB/s", words_received[0],
                 (last_word_time[0] - first_word_time[0]) / 1000.0, rate);
        check(rate > 40.0, $sformatf("playback at the decoders' rate gives %0.1f MB/s", rate));

        // extent rules, with port resets on port 0 from here on
        decoder_rate = 0;
        storm = 1;
        reg_write(16'h5000, 32'd0);
        expect_extent(20, 5, 12, 0, 1, 1, 0);
        expect_extent(21, 0, 20, 0, 3, 0, 0);
        expect_extent(22, 100, 3, 1, 7, 0, 0);
        expect_extent(23, 2045, 3, 0, 0, 0, 0);
        push_extent(20, 5, 12, 0, 1, 1);
        push_extent(21, 0, 20, 0, 3, 0);
        push_extent(22, 100, 3, 1, 7, 0);
        push_extent(23, 2045, 3, 0, 0, 0);
        reg_expect(16'h5004, 32'h0000_0041, "STATUS with four extents queued");
        reg_refused(1'b1, 16'h5014, 32'd1, "push into a full queue");
        reg_write(16'h5000, 32'd1);
        expect_extent(24, 0, 24, 0, 6, 0, 0);
        wait (engine.extents_queued != 3'd4);
        push_extent(24, 0, 24, 0, 6, 0);
        wait_idle(20000, "extent rules");

        // a hard reset of the idle port 1, then play on it
        hard_request[1] <= 1'b1;
        repeat (10) @(posedge word_clk[1]);
        hard_request[1] <= 1'b0;
        repeat (20) @(posedge clk);
        expect_extent(25, 0, 6, 1, 2, 0, 0);
        push_extent(25, 0, 6, 1, 2, 0);
        wait_idle(20000, "port 1 after its hard reset");

        // abandon with pages in flight, then a fresh extent
        expect_extent(26, 0, 40, 0, 4, 0, 1);
        push_extent(26, 0, 40, 0, 4, 0);
        wait (seen_superblock[0] == 26);
        repeat (500) @(posedge clk);
        reg_write(16'h5000, 32'd3);
        wait_idle(20000, "abandon");
        reg_expect(16'h5004, 32'd0, "STATUS after the abandon");
        expect_pages_sent += optional_pages[0];
        expect_words_sent += optional_words;
        expect_sectors_lost += optional_lost;
        check(optional_pages[0] > 0 && optional_pages[0] < 40,
              $sformatf("%0d pages of the abandoned extent sent", optional_pages[0]));
        expect_extent(27, 0, 4, 0, 5, 0, 0);
        push_extent(27, 0, 4, 0, 5, 0);
        wait_idle(20000, "extent after the abandon");
        storm = 0;
        repeat (2000) @(posedge clk);

        // counters
        $display("port 0: %0d words in %0d frames, %0d port resets; port 1: %0d words",
                 words_received[0], frames_received[0], port_resets, words_received[1]);
        $display("port 0 resets: %0d frames cut in the data link, %0d restarts, %0d inside a page",
                 frames_cut[0], restarts, restarts_inside);
        $display("reads: %0d taken, at most %0d pages held from request to return", reads_taken, pages_held_peak);
        check(pages_held == 0, $sformatf("%0d pages still held at the end", pages_held));
        check(pages_held_peak == 6, $sformatf("at most %0d pages held, the read-ahead is 6", pages_held_peak));
        check(port_resets >= 5, $sformatf("only %0d port resets happened", port_resets));
        check(frames_cut[0] >= 3, $sformatf("only %0d port resets cut a frame", frames_cut[0]));
        check(restarts_inside >= 3, $sformatf("only %0d restarts inside a page", restarts_inside));
        reg_expect(16'h5018, 32'(expect_pages_sent), "PAGES_SENT");
        reg_expect(16'h501C, 32'(expect_words_sent), "WORDS_SENT");
        reg_expect(16'h5020, 32'(expect_sectors_lost), "SECTORS_LOST");
        reg_expect(16'h5024, 32'(expect_unreadable), "PAGES_UNREADABLE");
        reg_expect(16'h5028, 32'(expect_ended_erased), "EXTENTS_ENDED_ERASED");
        reg_expect(16'h502C, 32'(expect_extents_done), "EXTENTS_DONE");
        check(words_received[0] + words_received[1] == expect_words_sent,
              $sformatf("%0d words received, %0d expected", words_received[0] + words_received[1],
                        expect_words_sent));
        check(slots_owned == 0, $sformatf("%0d slots still held", slots_owned));
        if (fault == "corrupt")
            check(corrupted, "the planted corruption did not happen");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "playback smoke failed");
        $finish;
    end


    initial begin
        #40ms;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "playback smoke timed out");
    end

endmodule
