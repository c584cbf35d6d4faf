`timescale 1ns/1ps

module scrub_smoke;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // +fault=unknown_hidden reports pages of unknown strength as worn decoded
    // pages, +fault=lost_cleared drops the lost-sector mask of one page, and
    // +fault=erased_written reports the erased page 0 of superblock 5 as
    // written. Each must fail.
    string fault = "none";

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok)
            passed++;
        else begin
            failed++;
            if (failed < 20)
                $display("FAIL at cycle %0d: %s", cycle, what);
        end
    endfunction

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
    logic        rl_valid;
    logic        rl_ready = 1'b0;
    logic [1:0]  rl_op;
    logic [4:0]  rl_die;
    logic [11:0] rl_superblock;
    logic [5:0]  rl_block_page, rl_slot;
    logic [3:0]  rl_lost;
    logic        rl_done_valid = 1'b0;
    logic [1:0]  rl_done_status = 2'd0;

    scrub_engine dut (.*);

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

    // flash image
    // Page n of superblock s lies on die (n + offset) mod 32 at block page
    // n div 32. A committed relocation replaces the block of one die, and
    // its pages then read back clean with the lost mask they were given.
    typedef struct {
        int kind;
        int corrected;
        int past;
        int lost;
    } page_info_t;

    int         written[int];
    page_info_t special[int];
    bit         relocated[int];
    int         copied_lost[int];
    bit         no_replacement[int];

    function automatic int offset_of(int superblock);
        return (superblock * 7 + 5) % 32;
    endfunction

    function automatic int die_of(int superblock, int n);
        return (n + offset_of(superblock)) % 32;
    endfunction

    function automatic int block_page_n(int superblock, int die, int k);
        return k * 32 + (die - offset_of(superblock) + 32) % 32;
    endfunction

    function automatic page_info_t page_info(int superblock, int n);
        page_info_t info;
        int die = die_of(superblock, n);
        info.kind      = 0;
        info.corrected = (superblock * 13 + n * 7) % 11;
        info.past      = 0;
        info.lost      = 0;
        if (!written.exists(superblock) || n >= written[superblock]) begin
            info.kind      = 1;
            info.corrected = 0;
            return info;
        end
        if (relocated.exists(superblock * 32 + die)) begin
            info.corrected = 0;
            info.lost      = copied_lost[superblock * 2048 + n];
            return info;
        end
        if (special.exists(superblock * 2048 + n))
            info = special[superblock * 2048 + n];
        return info;
    endfunction

    // what the stand-in reports, with the planted faults
    function automatic page_info_t reported(int superblock, int n);
        page_info_t info = page_info(superblock, n);
        if (fault == "unknown_hidden" && info.kind == 2) begin
            info.kind      = 0;
            info.corrected = 99;
        end
        if (fault == "lost_cleared" && superblock == 4 && n == 5)
            info.lost = 0;
        if (fault == "erased_written" && superblock == 5 && n == 0) begin
            info.kind      = 0;
            info.corrected = 1;
        end
        return info;
    endfunction

    function automatic int popcount4(int value);
        return (value & 1) + ((value >> 1) & 1) + ((value >> 2) & 1) + ((value >> 3) & 1);
    endfunction

    // reference of the scrub rules, run on the flash image in read order
    int  model_reads = 0;
    longint model_bits = 0;
    int  model_uncorrectable = 0;
    int  model_unknown = 0;
    int  model_relocations = 0;
    int  model_failures = 0;
    int  model_last_superblock = 0;
    int  model_last_die = 0;
    int  model_commits[$];

    function automatic void model_count(page_info_t info);
        model_reads++;
        if (info.kind == 0) begin
            model_bits += info.corrected;
            model_uncorrectable += popcount4(info.past);
        end
        if (info.kind == 2)
            model_unknown++;
    endfunction

    function automatic void model_walk(int first, int last, int threshold, bit apply);
        for (int superblock = first; superblock <= 4095; superblock++) begin
            bit unknown[32];
            foreach (unknown[d]) unknown[d] = 0;
            for (int n = 0; n < 2048; n++) begin
                page_info_t info = page_info(superblock, n);
                int die = die_of(superblock, n);
                model_count(info);
                if (info.kind == 1)
                    break;
                if (info.kind == 2)
                    unknown[die] = 1;
                if (info.kind == 0 && info.corrected >= threshold && !unknown[die]) begin
                    int base = n - 32 * (n / 32);
                    if (no_replacement.exists(superblock * 32 + die)) begin
                        model_failures++;
                        continue;
                    end
                    for (int k = 0; k < 64; k++) begin
                        page_info_t copy = page_info(superblock, base + 32 * k);
                        model_count(copy);
                        if (copy.kind == 0) begin
                            if (k == 63) begin
                                model_relocations++;
                                model_commit(superblock, die, apply);
                            end
                            continue;
                        end
                        if (copy.kind == 1 && k > n / 32) begin
                            model_relocations++;
                            model_commit(superblock, die, apply);
                        end else begin
                            if (copy.kind == 2)
                                unknown[die] = 1;
                            model_failures++;
                        end
                        break;
                    end
                end
            end
            if (superblock >= last)
                break;
        end
    endfunction

    function automatic void model_commit(int superblock, int die, bit apply);
        model_last_superblock = superblock;
        model_last_die = die;
        model_commits.push_back(superblock * 32 + die);
        if (apply)
            relocated[superblock * 32 + die] = 1;
    endfunction

    // file engine stand-in: reads with a random latency, results out of order
    typedef struct {
        int     tag;
        int     superblock;
        int     n;
        longint due;
    } pending_read_t;

    pending_read_t pending[$];
    bit  slot_owned[48];
    int  slot_superblock[48];
    int  slot_page[48];
    int  slots_owned = 0;
    int  reads_accepted = 0;
    int  last_raise = -1000000;
    int  raise_least = 2;
    int  raise_most = 2;
    int  raise_credit;
    int  raise_waited = 0;
    int  raise_held = 0;
    bit  raise_quiet = 0;
    bit  raise_quiet_before = 0;
    int  raised_tags[$];
    bit  raised_answered[2];
    int  interval_now = 25600;
    bit  hold_results = 0;
    bit  tag_busy[2];
    bit  rd_valid_last = 0;
    int  first_superblock_seen = -1;
    int  first_page_seen = -1;
    bit  watch_first = 0;

    always @(posedge clk) begin
        rd_ready <= ($urandom % 3) != 0 && !rst;

        // pacing and reads in flight
        // A read due while two reads are in flight waits, and the cycles that
        // it waits, up to INTERVAL, come off the next gap, never below two
        // cycles. A read stays in flight until its result is used in request
        // order, which the engine may do up to five cycles after the
        // handshake. Where nothing but the reads in flight held the walk back,
        // the gap must also end by the pace with the shortest make-up plus
        // the wait.
        if (reg_valid || rl_valid || relocation_open) raise_quiet = 0;
        if (cycle - last_raise >= raise_least && !(rd_valid && !rd_valid_last)) begin
            if (raised_tags.size() >= 2) raise_waited++;
            else if (rd_valid) raise_held++;
        end
        if (rd_valid && !rd_valid_last) begin
            int gap;
            gap = cycle - last_raise;
            check(gap >= raise_least,
                  $sformatf("read raised %0d cycles after the last, INTERVAL %0d, %0d allowed", gap, interval_now,
                            raise_least));
            if (raise_quiet && raise_quiet_before)
                check(gap <= raise_most + raise_waited + raise_held + 5,
                      $sformatf("read raised %0d cycles after the last, INTERVAL %0d, due after %0d and held %0d", gap,
                                interval_now, raise_most, raise_waited + raise_held));
            raise_credit = raise_waited - (raise_most - raise_least);
            if (raise_credit > interval_now) raise_credit = interval_now;
            if (raise_credit < 0) raise_credit = 0;
            raise_most = interval_now - raise_credit < 2 ? 2 : interval_now - raise_credit;
            raise_credit = raise_waited + 5;
            if (raise_credit > gap - raise_least) raise_credit = gap - raise_least;
            if (raise_credit > interval_now) raise_credit = interval_now;
            if (raise_credit < 0) raise_credit = 0;
            raise_least = interval_now - raise_credit < 2 ? 2 : interval_now - raise_credit;
            raise_waited = 0;
            raise_held = 0;
            raise_quiet_before = raise_quiet;
            raise_quiet = 1;
            last_raise = cycle;
            raised_tags.push_back(int'(rd_tag[0]));
            raised_answered[rd_tag[0]] = 0;
        end
        if (done_valid && done_ready) begin
            raised_answered[done_tag[0]] = 1;
            while (raised_tags.size() > 0 && raised_answered[raised_tags[0]]) void'(raised_tags.pop_front());
        end
        rd_valid_last = rd_valid;

        if (rd_valid && rd_ready) begin
            pending_read_t read;
            check(rd_tag[3:1] == 3'd0 && !tag_busy[rd_tag[0]],
                  $sformatf("request with tag %0d still in flight", rd_tag));
            tag_busy[rd_tag[0]] = 1;
            read.tag        = rd_tag;
            read.superblock = rd_superblock;
            read.n          = rd_page;
            read.due        = cycle + 200 + ($urandom % 1800);
            pending.push_back(read);
            reads_accepted++;
            if (watch_first) begin
                watch_first = 0;
                first_superblock_seen = rd_superblock;
                first_page_seen = rd_page;
            end
        end

        if (done_valid && done_ready)
            done_valid <= 1'b0;
        else if (!done_valid && !hold_results) begin
            int pick;
            pick = -1;
            foreach (pending[i])
                if (pending[i].due <= cycle && (pick < 0 || pending[i].due < pending[pick].due))
                    pick = i;
            if (pick >= 0) begin
                int slot;
                page_info_t info;
                slot = -1;
                info = reported(pending[pick].superblock, pending[pick].n);
                for (int s = 47; s >= 0; s--)
                    if (!slot_owned[s]) slot = s;
                check(slot >= 0, "no free slot for a read");
                slot_owned[slot] = 1;
                slot_superblock[slot] = pending[pick].superblock;
                slot_page[slot] = pending[pick].n;
                slots_owned++;
                done_valid      <= 1'b1;
                done_tag        <= 4'(pending[pick].tag);
                done_slot       <= 6'(slot);
                done_die        <= 5'(die_of(pending[pick].superblock, pending[pick].n));
                done_block_page <= 6'(pending[pick].n / 32);
                done_status     <= {8'd0, 8'(info.corrected), 4'd0, 4'(info.lost), 4'(info.past), 2'd0,
                                    2'(info.kind)};
                tag_busy[pending[pick].tag] = 0;
                pending.delete(pick);
            end
        end

        ret_ready <= ($urandom % 3) != 0 && !rst;
        if (ret_valid && ret_ready) begin
            check(slot_owned[ret_slot], $sformatf("slot %0d returned but not held", ret_slot));
            slot_owned[ret_slot] = 0;
            slots_owned--;
        end
    end

    // relocation stand-in
    bit  relocation_open = 0;
    int  open_superblock, open_die;
    int  next_block_page = 0;
    bit  block_has_unknown = 0;
    int  operation_due = -1;
    int  operation_status = 0;
    int  programs = 0;
    int  commits_seen[$];

    always @(posedge clk) begin
        rl_ready      <= ($urandom % 4) != 0 && !rst && operation_due < 0;
        rl_done_valid <= 1'b0;

        if (operation_due >= 0 && cycle >= operation_due) begin
            rl_done_valid  <= 1'b1;
            rl_done_status <= 2'(operation_status);
            operation_due = -1;
        end

        if (rl_valid && rl_ready) begin
            operation_status = 0;
            operation_due = cycle + 50 + ($urandom % 400);
            if (rl_op != 2'd0)
                check(relocation_open && rl_die == 5'(open_die) && rl_superblock == 12'(open_superblock),
                      $sformatf("operation %0d outside the relocation of die %0d superblock %0d", rl_op, rl_die, rl_superblock));
            case (rl_op)
                2'd0: begin
                    check(!relocation_open, "start while a relocation is open");
                    if (no_replacement.exists(rl_superblock * 32 + rl_die))
                        operation_status = 1;
                    else begin
                        relocation_open   = 1;
                        open_superblock   = rl_superblock;
                        open_die          = rl_die;
                        next_block_page   = 0;
                        block_has_unknown = 0;
                        for (int k = 0; k < 64; k++)
                            if (page_info(rl_superblock, block_page_n(rl_superblock, rl_die, k)).kind == 2)
                                block_has_unknown = 1;
                    end
                end
                2'd1: begin
                    int n;
                    page_info_t source;
                    n = slot_page[rl_slot];
                    source = page_info(slot_superblock[rl_slot], n);
                    check(slot_owned[rl_slot] && slot_superblock[rl_slot] == open_superblock
                          && die_of(open_superblock, n) == open_die && n / 32 == int'(rl_block_page),
                          $sformatf("program of slot %0d to block page %0d does not hold that page", rl_slot, rl_block_page));
                    check(int'(rl_block_page) == next_block_page,
                          $sformatf("program of block page %0d, expected %0d", rl_block_page, next_block_page));
                    check(int'(rl_lost) == (source.lost | source.past),
                          $sformatf("page %0d of superblock %0d relocated with lost mask %0d, expected %0d",
                                    n, open_superblock, rl_lost, source.lost | source.past));
                    copied_lost[open_superblock * 2048 + n] = rl_lost;
                    next_block_page++;
                    slot_owned[rl_slot] = 0;
                    slots_owned--;
                    programs++;
                end
                2'd2: begin
                    int written_pages;
                    written_pages = 0;
                    for (int k = 0; k < 64; k++)
                        if (page_info(open_superblock, block_page_n(open_superblock, open_die, k)).kind != 1)
                            written_pages = k + 1;
                    check(!block_has_unknown,
                          $sformatf("block of die %0d superblock %0d holds a page of unknown strength and was relocated",
                                    open_die, open_superblock));
                    check(next_block_page == written_pages,
                          $sformatf("commit after %0d pages of a block of %0d", next_block_page, written_pages));
                    relocated[open_superblock * 32 + open_die] = 1;
                    commits_seen.push_back(open_superblock * 32 + open_die);
                    relocation_open = 0;
                end
                default: relocation_open = 0;
            endcase
        end
    end

    // reads raised in the cycle that a result drops them, and reads dropped
    int raised_dropped = 0;
    int results_dropped = 0;

    bit same_cycle = 0;
    bit same_entry = 0;

    always @(posedge clk) begin
        if (same_cycle && dut.entry_drop[same_entry])
            raised_dropped++;
        same_cycle = dut.issue && dut.take_result;
        same_entry = dut.issue_entry;
        if (dut.take_result && !dut.counted)
            results_dropped++;
    end

    task automatic wait_done(input int limit_cycles, input string what);
        logic [31:0] status;
        int waited = 0;
        do begin
            repeat (500) @(posedge clk);
            waited += 500;
            reg_read(16'h2104, status);
        end while (status != 32'd2 && waited < limit_cycles);
        check(status == 32'd2, $sformatf("%s: range not done after %0d cycles (STATUS 0x%08x)", what, limit_cycles, status));
    endtask

    task automatic expect_counters(input string when);
        reg_expect(16'h2118, 32'(model_reads), {when, " PAGES_READ"});
        reg_expect(16'h211C, 32'(model_bits), {when, " BITS_CORRECTED"});
        reg_expect(16'h2120, 32'(model_uncorrectable), {when, " SECTORS_UNCORRECTABLE"});
        reg_expect(16'h2124, 32'(model_relocations), {when, " RELOCATIONS"});
        reg_expect(16'h2128, 32'(model_failures), {when, " RELOCATION_FAILURES"});
        reg_expect(16'h212C, 32'(model_unknown), {when, " PAGES_UNKNOWN"});
        reg_expect(16'h2130, {11'd0, 5'(model_last_die), 4'd0, 12'(model_last_superblock)},
                   {when, " LAST_RELOCATION"});
    endtask

    int short_intervals[6] = '{0, 1, 2, 3, 5, 9};

    initial begin
        logic [31:0] rdata;
        int reads_before;
        int processed;

        void'($value$plusargs("fault=%s", fault));
        if (fault != "none")
            $display("planted fault: %s", fault);

        // superblock 4: die 10 is worn at block page 1 and has lost sectors
        written[4] = 100;
        special[4 * 2048 + 37] = '{kind: 0, corrected: 60, past: 0, lost: 0};
        special[4 * 2048 + 5]  = '{kind: 0, corrected: 3, past: 4, lost: 1};
        special[4 * 2048 + 69] = '{kind: 0, corrected: 2, past: 0, lost: 8};
        special[4 * 2048 + 50] = '{kind: 0, corrected: 47, past: 2, lost: 0};
        // superblock 5 is empty
        written[5] = 0;
        // superblock 6: unknown strength reads_before and after a worn page, and
        // a read failure inside a relocation
        written[6] = 70;
        special[6 * 2048 + 3]  = '{kind: 2, corrected: 0, past: 0, lost: 0};
        special[6 * 2048 + 35] = '{kind: 0, corrected: 90, past: 0, lost: 0};
        special[6 * 2048 + 10] = '{kind: 0, corrected: 70, past: 0, lost: 0};
        special[6 * 2048 + 42] = '{kind: 2, corrected: 0, past: 0, lost: 0};
        special[6 * 2048 + 20] = '{kind: 0, corrected: 55, past: 0, lost: 0};
        special[6 * 2048 + 52] = '{kind: 3, corrected: 0, past: 0, lost: 0};
        // superblock 7: a full superblock, and a worn page with no
        // replacement block left
        written[7] = 2048;
        special[7 * 2048 + 100] = '{kind: 0, corrected: 77, past: 1, lost: 0};
        no_replacement[7 * 32 + die_of(7, 100)] = 1;

        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (5) @(posedge clk);

        // reset values
        reg_expect(16'h2100, 32'd0, "CONTROL after reset");
        reg_expect(16'h2104, 32'd0, "STATUS after reset");
        reg_expect(16'h2108, 32'd25600, "INTERVAL after reset");
        reg_expect(16'h210C, 32'd48, "THRESHOLD after reset");
        reg_expect(16'h2110, 32'h0FBF_0004, "RANGE after reset");
        reg_expect(16'h2114, 32'h0000_0004, "POSITION after reset");
        begin
            bit error;
            reg_access(1'b0, 16'h2134, 32'd0, rdata, error);
            check(error, "unlisted 0x2134 answered without an error");
        end

        // the walk
        interval_now = 40;
        reg_write(16'h2108, 32'd40);
        reg_write(16'h2110, {4'd0, 12'd7, 4'd0, 12'd4});
        model_walk(4, 7, 48, 1);
        relocated.delete();
        reg_write(16'h2100, 32'd1);
        wait_done(2000000, "walk of superblocks 4 to 7");
        reg_expect(16'h2104, 32'd2, "STATUS after the walk");
        expect_counters("after the walk");
        check(commits_seen.size() == model_commits.size(),
              $sformatf("%0d relocations committed, %0d expected", commits_seen.size(), model_commits.size()));
        foreach (model_commits[i])
            check(i < commits_seen.size() && commits_seen[i] == model_commits[i],
                  $sformatf("relocation %0d of die %0d superblock %0d missing", i,
                            model_commits[i] % 32, model_commits[i] / 32));
        $display("walk: %0d reads, %0d relocations, %0d failures, %0d pages of unknown strength, %0d programs",
                 model_reads, model_relocations, model_failures, model_unknown, programs);
        check(model_relocations == 1 && model_failures == 3, "scenario does not relocate once and fail three times");

        // a range write restarts the walk, and the reads in flight are dropped
        reg_write(16'h2110, {4'd0, 12'd4, 4'd0, 12'd4});
        reads_before = reads_accepted;
        wait (reads_accepted >= reads_before + 12);
        hold_results = 1;
        wait (pending.size() == 2);
        repeat (20) @(posedge clk);
        processed = reads_accepted - reads_before - 2;
        for (int n = 0; n < processed; n++)
            model_count(page_info(4, n));
        watch_first = 1;
        reg_write(16'h2110, {4'd0, 12'd6, 4'd0, 12'd6});
        hold_results = 0;
        model_walk(6, 6, 48, 0);
        wait_done(2000000, "walk of superblock 6 after the range write");
        check(first_superblock_seen == 6 && first_page_seen == 0,
              $sformatf("first read after the range write is superblock %0d page %0d",
                        first_superblock_seen, first_page_seen));
        reg_expect(16'h2114, 32'h0000_0006, "POSITION after the second walk");
        expect_counters("after the range write");

        // more walks at short intervals, where a read is often raised in the
        // cycle that a result drops it
        foreach (short_intervals[i]) begin
            interval_now = short_intervals[i];
            reg_write(16'h2108, 32'(short_intervals[i]));
            reg_write(16'h2110, {4'd0, 12'd6, 4'd0, 12'd4});
            model_walk(4, 6, 48, 1);
            wait_done(2000000, $sformatf("walk at INTERVAL %0d", short_intervals[i]));
            expect_counters($sformatf("after the walk at INTERVAL %0d", short_intervals[i]));
        end
        reg_write(16'h2100, 32'd0);

        repeat (3000) @(posedge clk);
        check(slots_owned == 0, $sformatf("%0d slots still held", slots_owned));
        check(!relocation_open, "a relocation is still open");

        $display("%0d results dropped, %0d of them raised in the cycle that dropped them",
                 results_dropped, raised_dropped);
        check(raised_dropped != 0, "no read was raised in the cycle that dropped it");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "scrub smoke failed");
        $finish;
    end

    initial begin
        #50ms;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "scrub smoke timed out");
    end

endmodule
