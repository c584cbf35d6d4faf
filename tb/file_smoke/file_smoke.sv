`timescale 1ns/1ps

module file_smoke #(
    parameter int ERASE_SUSPEND = 0
);

    localparam int PAGES_TOTAL = 64;
    localparam int FAIL_STREAM = 0;
    localparam int FAIL_N      = 1;
    localparam int BASE        = 'h2000;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // +fault=1 corrupts one metadata word on its way to the pool, +fault=2
    // reports the planned program failure as a pass, +fault=3 leaves out the
    // factory mark of die 9 block 4031, +fault=4 drops the lost-sector word of
    // a relocation program and +fault=5 flips a bit of a window write. Each
    // must fail the bench.
    int fault = 0;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok)
            passed++;
        else begin
            failed++;
            $display("FAIL at cycle %0d: %s", cycle, what);
        end
    endtask

    // dut
    logic        page_valid = 0;
    logic        page_ready;
    logic [3:0]  page_stream = 0;
    logic [5:0]  page_slot = 0;
    logic [10:0] page_words = 0;
    logic        close_valid;
    logic        close_ready = 1;
    logic [3:0]  close_stream;
    logic        free_valid;
    logic        free_ready = 1;
    logic [5:0]  free_slot;
    logic        alloc_valid;
    logic        alloc_ready = 0;
    logic [5:0]  alloc_slot = 0;
    logic        req_valid;
    logic        req_ready = 0;
    logic        req_write, req_spare;
    logic [5:0]  req_slot;
    logic [8:0]  req_word;
    logic [63:0] req_wdata;
    logic        rsp_valid = 0;
    logic [63:0] rsp_data = 0;
    logic        rsp_error = 0;
    logic        pb_rd_valid = 0;
    logic        pb_rd_ready;
    logic [11:0] pb_rd_superblock = 0;
    logic [10:0] pb_rd_page = 0;
    logic [3:0]  pb_rd_tag = 0;
    logic        pb_done_valid;
    logic        pb_done_ready = 0;
    logic [3:0]  pb_done_tag;
    logic [5:0]  pb_done_slot;
    logic [4:0]  pb_done_die;
    logic [5:0]  pb_done_block_page;
    logic [31:0] pb_done_status;
    logic        pb_ret_valid = 0;
    logic        pb_ret_ready;
    logic [5:0]  pb_ret_slot = 0;
    logic        sc_rd_valid = 0;
    logic        sc_rd_ready;
    logic [11:0] sc_rd_superblock = 0;
    logic [10:0] sc_rd_page = 0;
    logic [3:0]  sc_rd_tag = 0;
    logic        sc_done_valid;
    logic        sc_done_ready = 0;
    logic [3:0]  sc_done_tag;
    logic [5:0]  sc_done_slot;
    logic [4:0]  sc_done_die;
    logic [5:0]  sc_done_block_page;
    logic [31:0] sc_done_status;
    logic        sc_ret_valid = 0;
    logic        sc_ret_ready;
    logic [5:0]  sc_ret_slot = 0;
    logic        dec_valid;
    logic        dec_ready = 0;
    logic [5:0]  dec_slot;
    logic        res_valid = 0;
    logic        res_ready;
    logic [5:0]  res_slot = 0;
    logic [31:0] res_status = 0;
    logic        rl_valid = 0;
    logic        rl_ready;
    logic [1:0]  rl_op = 0;
    logic [4:0]  rl_die = 0;
    logic [11:0] rl_superblock = 0;
    logic [5:0]  rl_block_page = 0;
    logic [5:0]  rl_slot = 0;
    logic [3:0]  rl_lost = 0;
    logic        rl_done_valid;
    logic [1:0]  rl_done_status;
    logic [7:0]  cmd_valid;
    logic [7:0]  cmd_ready = 0;
    logic [23:0] cmd_op;
    logic [15:0] cmd_target;
    logic [143:0] cmd_row;
    logic [47:0] cmd_slot;
    logic [7:0]  cmd_strength;
    logic [7:0]  cpl_valid = 0;
    logic [7:0]  cpl_ready;
    logic [15:0] cpl_target = 0;
    logic [15:0] cpl_status = 0;
    logic [7:0]  channel_reset = 0;
    logic        reg_valid = 0;
    logic [48:0] reg_request = 0;
    logic        reg_ready;
    logic [32:0] reg_response;

    file_engine #(.ERASE_SUSPEND(ERASE_SUSPEND)) dut (.*);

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

    task automatic reg_refused(input bit write, input logic [15:0] addr, input logic [31:0] data, input string what);
        logic [31:0] rdata;
        bit error;
        reg_access(write, addr, data, rdata, error);
        check(error, $sformatf("%s answered without an error", what));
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

    task automatic table_expect(input int address, input logic [31:0] value, input string name);
        reg_write(BASE + 'h84, address);
        reg_expect(BASE + 'h88, value, name);
    endtask

    // reference model of the placement rules
    typedef struct {
        bit          open;
        int          sb;
        int          n;
        int          seq;
        int          offset;
        int          file;
        bit          closing;
    } stream_t;

    typedef struct {
        int          stream;
        int          die;
        int          sb;
        int          page;
        int          n;
        logic [63:0] meta0;
        logic [63:0] meta1;
        bit          programmed;
    } page_t;

    stream_t streams[16];
    page_t   slots[48];
    int      last_stream = 0;
    int      next_sb = 4;
    int      write_count = 0;
    int      remap_sb[32][$];
    int      remap_from[32][$];
    int      die_sequence[$];
    int      program_die[$];
    int      pages_taken = 0;
    int      programs_passed = 0;
    int      sb_offset[int];
    logic [63:0] sb_meta0[int];
    logic [63:0] sb_meta1[int];

    function automatic int next_die(int s);
        return (streams[s].n + streams[s].offset) % 32;
    endfunction

    function automatic int resolve(int die, int sb, int page);
        int block = sb;
        for (int r = 0; r < remap_sb[die].size(); r++)
            if (remap_sb[die][r] == sb && remap_from[die][r] <= page)
                block = 4032 + r;
        return block;
    endfunction

    function automatic void model_page(int s, int slot, int words);
        bit last;
        if (!streams[s].open) begin
            bit occupied[32];
            int search;
            foreach (occupied[d]) occupied[d] = 0;
            for (int o = 0; o < 16; o++)
                if (o != s && streams[o].open)
                    occupied[next_die(o)] = 1;
            search = (next_die(last_stream) + 1) % 32;
            while (occupied[search])
                search = (search + 1) % 32;
            streams[s].open   = 1;
            streams[s].sb     = next_sb++;
            streams[s].n      = 0;
            streams[s].offset = search;
            sb_offset[streams[s].sb] = search;
            last_stream       = s;
        end
        last = streams[s].closing && words != 1024;
        slots[slot].stream = s;
        slots[slot].n      = streams[s].n;
        slots[slot].die    = next_die(s);
        slots[slot].sb     = streams[s].sb;
        slots[slot].page   = streams[s].n / 32;
        slots[slot].meta0  = {4'd0, 12'(streams[s].sb), 32'(streams[s].seq), 16'(streams[s].file)};
        slots[slot].meta1  = {8'h00, 7'd0, last, 16'(words * 4), 32'(write_count)};
        slots[slot].programmed = 0;
        sb_meta0[streams[s].sb * 2048 + streams[s].n] = slots[slot].meta0;
        sb_meta1[streams[s].sb * 2048 + streams[s].n] = slots[slot].meta1;
        die_sequence.push_back(slots[slot].die);
        write_count++;
        streams[s].n++;
        streams[s].seq++;
        if (streams[s].n == 2048 || last) begin
            streams[s].open = 0;
            streams[s].n    = streams[s].n % 2048;
        end
        if (last) begin
            streams[s].seq     = 0;
            streams[s].closing = 0;
        end
    endfunction

    // switch stand-in: the pool, pages, closes, slot allocation and the client port
    localparam int SLOT_FREE = 0, SLOT_STREAM = 1, SLOT_READ = 2;
    int          slot_kind[48];
    logic [63:0] data_words[48][512];
    logic [63:0] spare[48][32];
    int          source_stream[$];
    int          source_words[$];
    logic [63:0] response_data[$];
    int          response_due[$];
    int          alloc_wait = 0;
    int          first_page_cycle = -1;

    int pick;

    function automatic int lowest_free();
        for (int i = 0; i < 48; i++)
            if (slot_kind[i] == SLOT_FREE) return i;
        return -1;
    endfunction

    always @(posedge clk) begin
        req_ready <= (cycle % 3) != 0;
        if (req_valid && req_ready) begin
            check(slot_kind[req_slot] != SLOT_FREE, $sformatf("client request to free slot %0d", req_slot));
            if (req_write && req_spare) begin
                spare[req_slot][req_word[4:0]] = req_wdata;
                if (fault == 1 && pages_taken == 10 && req_word == 9'd28)
                    spare[req_slot][req_word[4:0]] = req_wdata ^ 64'd1;
            end else if (req_write) begin
                data_words[req_slot][req_word] = req_wdata;
                if (fault == 5 && req_word == 9'd2)
                    data_words[req_slot][req_word] = req_wdata ^ 64'h100;
            end else begin
                response_data.push_back(req_spare ? spare[req_slot][req_word[4:0]] : data_words[req_slot][req_word]);
                response_due.push_back(cycle + 14);
            end
        end
        rsp_valid <= 1'b0;
        if (response_due.size() != 0 && response_due[0] <= cycle) begin
            rsp_valid <= 1'b1;
            rsp_data  <= response_data.pop_front();
            void'(response_due.pop_front());
        end

        // one grant per 68 cycles at most, as the allocator's rotation
        alloc_ready <= 1'b0;
        if (alloc_wait > 0)
            alloc_wait--;
        else if (alloc_valid && !alloc_ready && lowest_free() >= 0) begin
            pick = lowest_free();
            slot_kind[pick] = SLOT_READ;
            alloc_ready <= 1'b1;
            alloc_slot  <= 6'(pick);
            alloc_wait = 68;
        end

        if (free_valid && free_ready) begin
            check(slot_kind[free_slot] != SLOT_FREE, $sformatf("slot %0d freed twice", free_slot));
            if (slot_kind[free_slot] == SLOT_STREAM)
                check(slots[free_slot].programmed, $sformatf("slot %0d freed before its program passed", free_slot));
            slot_kind[free_slot] = SLOT_FREE;
        end

        if (close_valid && close_ready) begin
            // the open page of the closed stream holds 100 words
            source_stream.push_front(close_stream);
            source_words.push_front(100);
        end

        if (page_valid && page_ready) begin
            model_page(page_stream, page_slot, page_words);
            pages_taken++;
            if (first_page_cycle < 0) first_page_cycle = cycle;
            page_valid <= 1'b0;
        end else if (!page_valid && source_stream.size() != 0 && cycle % 32 == 0) begin
            pick = lowest_free();
            if (pick >= 0) begin
                slot_kind[pick] = SLOT_STREAM;
                for (int w = 0; w < 512; w++)
                    data_words[pick][w] = {32'(pages_taken), 16'(w), 16'h5A5A};
                page_valid  <= 1'b1;
                page_stream <= 4'(source_stream.pop_front());
                page_words  <= 11'(source_words.pop_front());
                page_slot   <= 6'(pick);
            end
        end
    end

    function automatic int slots_held();
        int held = 0;
        foreach (slot_kind[i]) held += int'(slot_kind[i] != SLOT_FREE);
        return held;
    endfunction

    // flash stand-in: pages as written, factory marks, one operation per target
    logic [63:0] flash_word[longint];
    bit          page_written[longint];
    bit          factory_mark[longint];

    function automatic longint page_key(int die, int row);
        return longint'(die) * 262144 + row;
    endfunction

    function automatic void mark_block(int die, int block, int page);
        factory_mark[page_key(die, block * 64 + page)] = 1;
    endfunction

    function automatic void flash_program(int die, int row, int slot);
        longint key = page_key(die, row);
        page_written[key] = 1;
        for (int w = 0; w < 512; w++)
            flash_word[key * 1024 + w] = data_words[slot][w];
        for (int w = 0; w < 32; w++)
            flash_word[key * 1024 + 512 + w] = spare[slot][w];
        if (fault == 4 && row / 64 >= 4032 && slot_kind[slot] == SLOT_READ)
            flash_word[key * 1024 + 512 + 31] = 64'hF0F0F0F0F0F0F0F0;
    endfunction

    function automatic void flash_read(int die, int row, int slot);
        longint key = page_key(die, row);
        for (int w = 0; w < 512; w++)
            data_words[slot][w] = page_written[key] ? flash_word[key * 1024 + w] : '1;
        for (int w = 0; w < 32; w++)
            spare[slot][w] = page_written[key] ? flash_word[key * 1024 + 512 + w] : '1;
        if (factory_mark.exists(key) && !page_written[key])
            data_words[slot][491][7:0] = 8'h00;
    endfunction

    function automatic void flash_erase(int die, int block);
        for (int p = 0; p < 64; p++)
            page_written[page_key(die, block * 64 + p)] = 0;
    endfunction

    bit   die_busy[32];
    bit   die_reset_done[32];
    int   die_done[32];
    int   die_status[32];
    int   die_op[32];
    bit   block_erased[32][4096];
    int   block_next_page[32][4096];
    int   erases = 0;
    int   reads = 0;
    int   read_row_of_slot[48];
    int   read_die_of_slot[48];
    int   read_slot_of_die[32];
    int   direct_programs[$];
    bit   fail_injected = 0;
    int   long_erase_block = -1;
    int   erase_block[32];
    bit   erase_suspended[32];
    int   suspend_left[32];
    int   suspends = 0;
    int   resumes = 0;
    int   ops_in_suspend = 0;
    int   die, op, block, page, slot, expected_block;

    always @(posedge clk) begin
        if (rst)
            foreach (die_reset_done[d]) die_reset_done[d] = 0;
        for (int c = 0; c < 8; c++) begin
            cmd_ready[c] <= ((cycle + c) % 4) != 0;

            if (cmd_valid[c] && cmd_ready[c]) begin
                die = int'(cmd_target[c*2 +: 2]) * 8 + c;
                op = int'(cmd_op[c*3 +: 3]);
                block = int'(cmd_row[c*18 +: 18]) / 64;
                page = int'(cmd_row[c*18 +: 18]) % 64;
                slot = int'(cmd_slot[c*6 +: 6]);
                check(cmd_strength[c] == 1'b0, "code strength is not t = 24");
                if (op == 5) begin
                    // the suspend completes the erase command, with status 3
                    // when the erase has more than 50 cycles to go
                    check(die_busy[die] && die_op[die] == 2, $sformatf("suspend of die %0d with no erase under way", die));
                    suspends++;
                    if (die_done[die] - cycle > 50) begin
                        suspend_left[die] = die_done[die] - cycle;
                        die_done[die]     = cycle + 50;
                        die_status[die]   = 3;
                    end
                end else begin
                check(!die_busy[die], $sformatf("second operation on busy die %0d", die));
                check(op == 4 || die_reset_done[die], $sformatf("operation %0d on die %0d before its reset", op, die));
                check(!erase_suspended[die] || op == 6 || ((op == 0 || op == 1) && block != erase_block[die]),
                      $sformatf("operation %0d on block %0d of die %0d while block %0d is suspended", op, block, die, erase_block[die]));
                if (erase_suspended[die] && op != 6) ops_in_suspend++;
                die_busy[die]   = 1;
                die_status[die] = 0;
                die_op[die]     = op;
                case (op)
                    0: begin
                        check(slot_kind[slot] != SLOT_FREE, $sformatf("program from free slot %0d", slot));
                        if (slot_kind[slot] == SLOT_STREAM) begin
                            expected_block = resolve(slots[slot].die, slots[slot].sb, slots[slot].page);
                            check(die == slots[slot].die && block == expected_block && page == slots[slot].page,
                                  $sformatf("slot %0d programmed at die %0d row %0d x 64 + %0d, expected die %0d block %0d page %0d",
                                            slot, die, block, page, slots[slot].die, expected_block, slots[slot].page));
                            check(spare[slot][28] == slots[slot].meta0 && spare[slot][29] == slots[slot].meta1,
                                  $sformatf("slot %0d metadata %016x %016x, expected %016x %016x", slot,
                                            spare[slot][28], spare[slot][29], slots[slot].meta0, slots[slot].meta1));
                            check(spare[slot][30] == 64'h1818181818181818 && spare[slot][31] == 64'hF0F0F0F0F0F0F0F0,
                                  $sformatf("slot %0d code-strength or lost-sector field wrong", slot));
                        end else
                            direct_programs.push_back(die * 262144 + block * 64 + page);
                        check(block_erased[die][block] && page >= block_next_page[die][block],
                              $sformatf("program of die %0d block %0d page %0d breaks the programming rules", die, block, page));
                        block_next_page[die][block] = page + 1;
                        die_done[die] = cycle + 300;
                        if (slot_kind[slot] == SLOT_STREAM && !fail_injected &&
                            slots[slot].stream == FAIL_STREAM && slots[slot].n == FAIL_N) begin
                            fail_injected = 1;
                            die_status[die] = (fault == 2) ? 0 : 1;
                            remap_sb[die].push_back(slots[slot].sb);
                            remap_from[die].push_back(slots[slot].page);
                            $display("program of die %0d block %0d page %0d fails", die, block, page);
                        end
                        if (die_status[die] == 0) begin
                            flash_program(die, block * 64 + page, slot);
                            if (slot_kind[slot] == SLOT_STREAM) begin
                                slots[slot].programmed = 1;
                                program_die.push_back(die);
                                programs_passed++;
                            end
                        end
                    end
                    1: begin
                        check(slot_kind[slot] == SLOT_READ, $sformatf("read into slot %0d that was not allocated", slot));
                        read_row_of_slot[slot] = block * 64 + page;
                        read_die_of_slot[slot] = die;
                        read_slot_of_die[die]  = slot;
                        die_done[die] = cycle + 80;
                        reads++;
                    end
                    2: begin
                        block_erased[die][block]    = 1;
                        block_next_page[die][block] = 0;
                        flash_erase(die, block);
                        erase_block[die] = block;
                        die_done[die] = cycle + (block == long_erase_block ? 20000 : 600);
                        erases++;
                    end
                    6: begin
                        check(erase_suspended[die], $sformatf("resume of die %0d with no suspended erase", die));
                        erase_suspended[die] = 0;
                        die_op[die]   = 2;
                        die_done[die] = cycle + suspend_left[die];
                        resumes++;
                    end
                    4: begin
                        check(!die_reset_done[die], $sformatf("second reset of die %0d", die));
                        die_reset_done[die] = 1;
                        die_done[die] = cycle + 20;
                    end
                    default: begin
                        check(0, $sformatf("unexpected operation %0d on die %0d", op, die));
                        die_done[die] = cycle + 20;
                    end
                endcase
                end
            end

            if (cpl_valid[c] && cpl_ready[c]) begin
                die = int'(cpl_target[c*2 +: 2]) * 8 + c;
                if (cpl_status[c*2 +: 2] == 2'd3)
                    erase_suspended[die] = 1;
                die_busy[die] = 0;
                cpl_valid[c] <= 1'b0;
            end else if (!cpl_valid[c]) begin
                // one completion per cycle: the flag stands in for cpl_valid,
                // which reads its old value until the edge
                bit offered;
                offered = 0;
                for (int t = 0; t < 4; t++) begin
                    die = t * 8 + c;
                    if (die_busy[die] && cycle >= die_done[die] && !offered) begin
                        offered = 1;
                        // a read writes the slot before it completes
                        if (die_op[die] == 1)
                            flash_read(die, read_row_of_slot[read_slot_of_die[die]], read_slot_of_die[die]);
                        cpl_valid[c] <= 1'b1;
                        cpl_target[c*2 +: 2] <= 2'(t);
                        cpl_status[c*2 +: 2] <= 2'(die_status[die]);
                        die_done[die] = 32'h7fffffff;
                    end
                end
            end
        end
    end

    // decoder stand-in: kind from the code-strength word, lost mask from byte 0 of word 31
    int decode_slot[$];
    int decode_due[$];
    int decode_now;
    logic [1:0] kind;
    always @(posedge clk) begin
        dec_ready <= (cycle % 5) != 0;
        if (dec_valid && dec_ready) begin
            decode_slot.push_back(dec_slot);
            decode_due.push_back(cycle + 120);
        end
        if (res_valid && res_ready)
            res_valid <= 1'b0;
        else if (!res_valid && decode_due.size() != 0 && decode_due[0] <= cycle) begin
            decode_now = decode_slot.pop_front();
            void'(decode_due.pop_front());
            kind = spare[decode_now][30] == 64'h1818181818181818 ? 2'd0 :
                   spare[decode_now][30] == 64'hFFFFFFFFFFFFFFFF ? 2'd1 : 2'd2;
            res_valid  <= 1'b1;
            res_slot   <= 6'(decode_now);
            res_status <= {20'd0, spare[decode_now][31][3:0], 6'd0, kind};
        end
    end

    // read clients
    typedef struct {
        bit          seen;
        logic [5:0]  slot;
        logic [4:0]  die;
        logic [5:0]  block_page;
        logic [31:0] status;
    } result_t;

    result_t pb_result[16];
    result_t sc_result[16];
    int      pb_taken = 0;
    int      pb_queue[$];
    int      sc_queue[$];
    int      request;

    always @(posedge clk) begin
        pb_done_ready <= (cycle % 3) == 1;
        sc_done_ready <= (cycle % 2) == 1;
        if (pb_done_valid && pb_done_ready) begin
            check(!pb_result[pb_done_tag].seen, $sformatf("second playback result for tag %0d", pb_done_tag));
            pb_result[pb_done_tag] = '{1, pb_done_slot, pb_done_die, pb_done_block_page, pb_done_status};
        end
        if (sc_done_valid && sc_done_ready)
            sc_result[sc_done_tag] = '{1, sc_done_slot, sc_done_die, sc_done_block_page, sc_done_status};
        if (pb_rd_valid && pb_rd_ready) begin
            pb_taken++;
            pb_rd_valid <= 1'b0;
        end else if (!pb_rd_valid && pb_queue.size() != 0) begin
            request = pb_queue.pop_front();
            pb_rd_valid      <= 1'b1;
            pb_rd_superblock <= 12'(request >> 16);
            pb_rd_page       <= 11'(request >> 4);
            pb_rd_tag        <= 4'(request);
        end
        if (sc_rd_valid && sc_rd_ready)
            sc_rd_valid <= 1'b0;
        else if (!sc_rd_valid && sc_queue.size() != 0) begin
            request = sc_queue.pop_front();
            sc_rd_valid      <= 1'b1;
            sc_rd_superblock <= 12'(request >> 16);
            sc_rd_page       <= 11'(request >> 4);
            sc_rd_tag        <= 4'(request);
        end
        if (pb_ret_valid && pb_ret_ready)
            pb_ret_valid <= 1'b0;
        if (sc_ret_valid && sc_ret_ready)
            sc_ret_valid <= 1'b0;
        if (rl_valid && rl_ready)
            rl_valid <= 1'b0;
    end

    task automatic pb_request(input int sb, input int n, input int tag);
        pb_result[tag].seen = 0;
        pb_queue.push_back((sb << 16) | (n << 4) | tag);
    endtask

    task automatic sc_request(input int sb, input int n, input int tag);
        sc_result[tag].seen = 0;
        sc_queue.push_back((sb << 16) | (n << 4) | tag);
    endtask

    task automatic pb_return(input int slot);
        @(posedge clk);
        pb_ret_valid <= 1'b1;
        pb_ret_slot  <= 6'(slot);
        do @(posedge clk); while (pb_ret_valid);
    endtask

    task automatic sc_return(input int slot);
        @(posedge clk);
        sc_ret_valid <= 1'b1;
        sc_ret_slot  <= 6'(slot);
        do @(posedge clk); while (sc_ret_valid);
    endtask

    task automatic wait_result(input bit scrub, input int tag);
        int start = cycle;
        while (!(scrub ? sc_result[tag].seen : pb_result[tag].seen) && cycle - start < 40000) @(posedge clk);
        check(scrub ? sc_result[tag].seen : pb_result[tag].seen,
              $sformatf("%s read with tag %0d not answered", scrub ? "scrub" : "playback", tag));
    endtask

    // a played page: die, page in block, row read, decode result and metadata
    task automatic check_played(input int tag, input int sb, input int n, input int expected_row, input int lost);
        result_t r = pb_result[tag];
        int die_expected = (n + sb_offset[sb]) % 32;
        int s = r.slot;
        check(r.die == die_expected && r.block_page == n / 32,
              $sformatf("superblock %0d page %0d reported on die %0d page %0d, expected die %0d page %0d",
                        sb, n, r.die, r.block_page, die_expected, n / 32));
        check(read_die_of_slot[s] == die_expected && read_row_of_slot[s] == expected_row,
              $sformatf("superblock %0d page %0d read from die %0d row %0d, expected die %0d row %0d",
                        sb, n, read_die_of_slot[s], read_row_of_slot[s], die_expected, expected_row));
        check(r.status[1:0] == 2'd0 && r.status[11:8] == 4'(lost),
              $sformatf("superblock %0d page %0d result 0x%08x, expected kind 0 and lost mask %0d", sb, n, r.status, lost));
        check(spare[s][28] == sb_meta0[sb * 2048 + n] && spare[s][29] == sb_meta1[sb * 2048 + n],
              $sformatf("superblock %0d page %0d metadata %016x %016x in slot %0d, expected %016x %016x", sb, n,
                        spare[s][28], spare[s][29], s, sb_meta0[sb * 2048 + n], sb_meta1[sb * 2048 + n]));
    endtask

    // relocation port
    task automatic relocate(input int operation, input int d, input int sb, input int block_page,
                            input int s, input int lost, output int status);
        int start;
        @(posedge clk);
        rl_valid      <= 1'b1;
        rl_op         <= 2'(operation);
        rl_die        <= 5'(d);
        rl_superblock <= 12'(sb);
        rl_block_page <= 6'(block_page);
        rl_slot       <= 6'(s);
        rl_lost       <= 4'(lost);
        do @(posedge clk); while (rl_valid);
        start = cycle;
        while (!rl_done_valid && cycle - start < 20000) @(posedge clk);
        check(rl_done_valid, $sformatf("relocation operation %0d not finished", operation));
        status = rl_done_status;
    endtask

    // access slot and window
    task automatic access_command(input int command, input int d, input int row);
        logic [31:0] status;
        int start = cycle;
        reg_write(BASE + 'h90, {9'd0, 5'(d), 18'(row)});
        reg_write(BASE + 'h94, command);
        do begin
            repeat (20) @(posedge clk);
            reg_read(BASE + 'h98, status);
        end while (status[0] && cycle - start < 20000);
        check(!status[0] && status[1] && status[3:2] == 2'd0,
              $sformatf("access command %0d ends with ACCESS_STATUS 0x%08x", command, status));
    endtask

    task automatic window_write(input int address, input logic [63:0] value);
        reg_write(BASE + 'hA0, address);
        reg_write(BASE + 'hA4, value[31:0]);
        reg_write(BASE + 'hA8, value[63:32]);
    endtask

    task automatic window_expect(input int address, input logic [63:0] value, input string name);
        logic [31:0] low, high, next;
        reg_write(BASE + 'hA0, address);
        reg_read(BASE + 'hA4, low);
        reg_read(BASE + 'hA8, high);
        reg_read(BASE + 'hA0, next);
        check({high, low} == value, $sformatf("%s reads %08x%08x through the window, expected %016x", name, high, low, value));
        check(next == address + 1, $sformatf("WINDOW_ADDRESS %0d after a WINDOW_HIGH read of %0d", next, address));
    endtask

    task automatic scan(input int first, input int count, input int expected);
        logic [31:0] status;
        int start = cycle;
        reg_write(BASE + 'hAC, {4'd0, 12'(count), 4'd0, 12'(first)});
        reg_write(BASE + 'hB0, 1);
        reg_refused(1'b1, BASE + 'hB0, 1, "SCAN_START during a scan");
        reg_refused(1'b1, BASE + 'h94, 1, "ACCESS_COMMAND during a scan");
        do begin
            repeat (200) @(posedge clk);
            reg_read(BASE + 'hB4, status);
        end while (status[0] && cycle - start < 2000000);
        check(!status[0] && status[31:16] == 16'(expected),
              $sformatf("scan of blocks %0d to %0d ends with SCAN_STATUS 0x%08x, expected %0d marked", first,
                        first + count - 1, status, expected));
    endtask

    // a run that does not finish is a failure
    initial begin
        wait (cycle == 3000000);
        $display("FAIL at cycle %0d: the bench did not finish", cycle);
        $fatal(1, "file_smoke timed out");
    end

    // sequence
    int anchors[6] = '{1, 3, 2, 4, 3, 5};
    localparam logic [63:0] SYSTEM_WORDS[8] = '{64'h0123456789ABCDEF, 64'hFEDCBA9876543210, 64'h00000000FFFFFFFF,
                                               64'hA5A5A5A55A5A5A5A, 64'h0001000000000002, 64'h0002000000000001,
                                               64'h1818181818181818, 64'hF0F0F0F0F0F0F0F0};

    initial begin
        logic [31:0] rdata;
        bit error;
        int reset_end, status, tag, relocated_slot, played, suspend_die, start, elapsed;

        void'($value$plusargs("fault=%d", fault));
        foreach (streams[s]) begin
            streams[s].open = 0;
            streams[s].sb = 0;
            streams[s].n = 0;
            streams[s].seq = 0;
            streams[s].offset = 0;
            streams[s].file = 0;
            streams[s].closing = 0;
        end
        foreach (slot_kind[i]) slot_kind[i] = SLOT_FREE;
        foreach (read_row_of_slot[i]) read_row_of_slot[i] = -1;

        repeat (5) @(posedge clk);
        rst <= 1'b0;

        // an access right after reset is answered while the map is cleared
        reg_expect(16'h2074, 32'd4, "NEXT_SUPERBLOCK after reset");
        reg_access(1'b0, 16'h2008, 32'd0, rdata, error);
        check(error, "unlisted address 0x2008 answered without an error");

        // the superblock map is cleared by every reset
        do reg_read(BASE + 'h04, rdata); while (rdata[11]);
        reg_write(BASE + 'h84, 100);
        reg_write(BASE + 'h88, 32'h8005_1234);
        table_expect(100, 32'h8005_1234, "map entry 100 as written");
        @(posedge clk) rst <= 1'b1;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        reset_end = cycle;
        reg_read(BASE + 'h04, rdata);
        check(rdata[11], "STATUS bit 11 clear right after a reset");
        do reg_read(BASE + 'h04, rdata); while (rdata[11]);
        check(cycle - reset_end >= 4096, $sformatf("STATUS bit 11 cleared %0d cycles after reset, the map clear takes 4,096",
                                                   cycle - reset_end));
        table_expect(100, 32'd0, "map entry 100 after a reset");

        // factory scan: replacement 0 and block 4031 of die 9, replacement 0
        // and block 4030 of die 2, and block 5 of die 12, which recording uses
        if (fault != 3) mark_block(9, 4031, 1);
        mark_block(9, 4032, 0);
        mark_block(2, 4032, 1);
        mark_block(2, 4030, 0);
        mark_block(12, 5, 0);
        scan(4030, 4, 4);
        scan(5, 1, 1);
        remap_sb[9].push_back(4095);   remap_from[9].push_back(0);
        remap_sb[9].push_back(4031);   remap_from[9].push_back(0);
        remap_sb[2].push_back(4095);   remap_from[2].push_back(0);
        remap_sb[2].push_back(4030);   remap_from[2].push_back(0);
        remap_sb[12].push_back(5);     remap_from[12].push_back(0);
        table_expect('h1000 + 9 * 64, {6'd0, 12'd4095}, "remap entry 0 of die 9 (bad replacement)");
        table_expect('h1000 + 9 * 64 + 1, {6'd0, 12'd4031}, "remap entry 1 of die 9");
        table_expect('h2000 + 9, 2, "replacement count of die 9");
        table_expect('h1000 + 2 * 64 + 1, {6'd0, 12'd4030}, "remap entry 1 of die 2");
        table_expect('h1000 + 12 * 64, {6'd0, 12'd5}, "remap entry 0 of die 12");
        table_expect('h2000 + 12, 1, "replacement count of die 12");
        reg_write(BASE + 'h94, 5);
        reg_expect(BASE + 'h98, 32'd0, "ACCESS_STATUS after the release");

        // system-area page through the access slot and the window
        reg_refused(1'b0, BASE + 'hA4, 0, "window read without an access slot");
        access_command(4, 6, 2 * 64);
        reg_write(BASE + 'hA0, 0);
        for (int w = 0; w < 4; w++) begin
            reg_write(BASE + 'hA4, SYSTEM_WORDS[w][31:0]);
            reg_write(BASE + 'hA8, SYSTEM_WORDS[w][63:32]);
        end
        reg_write(BASE + 'hA0, 'h200 + 28);
        for (int w = 4; w < 8; w++) begin
            reg_write(BASE + 'hA4, SYSTEM_WORDS[w][31:0]);
            reg_write(BASE + 'hA8, SYSTEM_WORDS[w][63:32]);
        end
        access_command(3, 6, 2 * 64);
        check(direct_programs.size() == 1 && direct_programs[0] == 6 * 262144 + 2 * 64,
              "access program not seen at die 6 row 128");
        window_write(0, 64'd0);
        access_command(1, 6, 2 * 64);
        reg_expect(BASE + 'h9C, 32'd0, "ACCESS_RESULT of a decoded system page");
        for (int w = 0; w < 4; w++)
            window_expect(w, SYSTEM_WORDS[w], $sformatf("system page word %0d", w));
        for (int w = 4; w < 8; w++)
            window_expect('h200 + 24 + w, SYSTEM_WORDS[w], $sformatf("system page spare word %0d", 24 + w));
        access_command(2, 6, 2 * 64 + 1);
        reg_expect(BASE + 'h9C, 32'd0, "ACCESS_RESULT of a raw read");
        window_expect(0, '1, "erased page word 0");
        reg_write(BASE + 'h90, {9'd0, 5'd6, 18'(2 * 64)});
        reg_write(BASE + 'h94, 1);
        reg_refused(1'b1, BASE + 'h94, 1, "ACCESS_COMMAND while one runs");
        reg_refused(1'b0, BASE + 'hA4, 0, "window read while a command runs");
        repeat (2000) @(posedge clk);
        reg_refused(1'b1, BASE + 'h94, 7, "ACCESS_COMMAND 7");
        reg_write(BASE + 'h94, 5);
        reg_expect(BASE + 'h98, 32'd0, "ACCESS_STATUS after the release");

        // recording
        reg_write(16'h2010, 32'h1234_0001);
        streams[0].file = 32'h1234;
        reg_write(16'h201C, 32'h0077_0001);
        streams[3].file = 32'h0077;
        reg_write(16'h2000, 32'd1);

        // interleaved pages, then a close of stream 3
        for (int i = 0; i < 22; i++) begin
            source_stream.push_back(0); source_words.push_back(1024);
            source_stream.push_back(3); source_words.push_back(1024);
        end
        wait (pages_taken == 44);
        streams[3].closing = 1;
        reg_write(16'h2060, 32'd3);
        wait (pages_taken == 45);
        reg_expect(16'h207C, 32'd0, "CLOSING after the close page");

        for (int i = 22; i < 40; i++) begin
            source_stream.push_back(0); source_words.push_back(1024);
        end
        wait (pages_taken == 63);
        reg_write(16'h201C, 32'h0078_0001);
        streams[3].file = 32'h0078;
        source_stream.push_back(3); source_words.push_back(1024);

        fork
            begin
                wait (programs_passed == PAGES_TOTAL);
                while (slots_held() != 0) @(posedge clk);
            end
            begin
                repeat (200000) @(posedge clk);
                check(0, $sformatf("time-out with %0d of %0d pages programmed", programs_passed, PAGES_TOTAL));
            end
        join_any
        disable fork;
        repeat (50) @(posedge clk);

        // die sequence
        $display("die sequence: %p", die_sequence);
        foreach (anchors[i])
            check(die_sequence[i] == anchors[i],
                  $sformatf("page %0d on die %0d, expected %0d", i, die_sequence[i], anchors[i]));
        check(die_sequence[PAGES_TOTAL - 1] == 27, "first page after the close not on die 27");

        // counters and tables
        reg_expect(16'h2064, PAGES_TOTAL, "PAGES_PROGRAMMED");
        reg_expect(16'h2068, 32'd1, "PROGRAM_FAILURES");
        reg_expect(16'h206C, 32'd0, "ERASE_FAILURES");
        reg_expect(16'h2070, PAGES_TOTAL, "WRITE_COUNT");
        reg_expect(16'h2074, 32'd7, "NEXT_SUPERBLOCK");
        reg_expect(16'h2004, 32'(ERASE_SUSPEND) << 10, "STATUS");
        reg_write(16'h2084, 32'h0000_0004);
        reg_expect(16'h2088, {1'b1, 10'd0, 5'd1, 16'h1234}, "superblock map entry 4");
        reg_expect(16'h2088, {1'b1, 10'd0, 5'd3, 16'h0077}, "superblock map entry 5");
        reg_expect(16'h2088, {1'b1, 10'd0, 5'd27, 16'h0078}, "superblock map entry 6");
        // the failure takes the third replacement of die 2, after the bad one and block 4030
        table_expect('h1000 + 2 * 64 + 2, {6'd0, 12'd4}, "remap entry 2 of die 2");
        table_expect('h2000 + 2, 3, "replacement count of die 2");

        // playback: the remapped page of die 2, the factory-marked block of die
        // 12, and the share of six slots while none is returned
        for (int n = 0; n < 8; n++)
            pb_request(4, n, n);
        repeat (3000) @(posedge clk);
        check(pb_taken == 6, $sformatf("playback had %0d requests taken with no slot returned, its share is 6", pb_taken));
        reg_expect(BASE + 'hC8, 32'd6, "READ_SLOTS with playback at its share");
        for (int n = 0; n < 8; n++) begin
            wait_result(1'b0, n);
            check_played(n, 4, n, resolve((n + 1) % 32, 4, n / 32) * 64 + n / 32, 0);
            pb_return(pb_result[n].slot);
        end
        pb_request(5, 9, 8);
        wait_result(1'b0, 8);
        check_played(8, 5, 9, 4032 * 64, 0);
        pb_return(pb_result[8].slot);

        // relocation: refused while the superblock is open, then die 3 of
        // superblock 5 with a lost sector, and die 4 abandoned
        relocate(0, 1, 4, 0, 0, 0, status);
        check(status == 2, $sformatf("relocation start of open superblock 4 finished with %0d, expected 2", status));
        sc_request(5, 0, 1);
        wait_result(1'b1, 1);
        check(sc_result[1].die == 3 && sc_result[1].block_page == 0, "scrub read of superblock 5 page 0 not on die 3");
        relocated_slot = sc_result[1].slot;
        relocate(0, 3, 5, 0, 0, 0, status);
        check(status == 0, $sformatf("relocation start finished with %0d", status));
        relocate(1, 3, 5, 0, relocated_slot, 4'b0010, status);
        check(status == 0, $sformatf("relocation program finished with %0d", status));
        pb_request(5, 0, 7);
        wait_result(1'b0, 7);
        check_played(7, 5, 0, 5 * 64, 0);
        pb_return(pb_result[7].slot);
        relocate(2, 3, 5, 0, 0, 0, status);
        check(status == 0, $sformatf("relocation commit finished with %0d", status));
        table_expect('h1000 + 3 * 64, {6'd0, 12'd5}, "remap entry 0 of die 3 after the commit");
        pb_request(5, 0, 8);
        wait_result(1'b0, 8);
        check_played(8, 5, 0, 4032 * 64, 2);
        pb_return(pb_result[8].slot);

        sc_request(5, 1, 2);
        wait_result(1'b1, 2);
        relocate(0, 4, 5, 0, 0, 0, status);
        check(status == 0, $sformatf("second relocation start finished with %0d", status));
        relocate(3, 4, 5, 0, 0, 0, status);
        check(status == 0, $sformatf("relocation abandon finished with %0d", status));
        relocate(1, 4, 5, 0, sc_result[2].slot, 0, status);
        check(status == 2, $sformatf("relocation program after the abandon finished with %0d, expected 2", status));
        table_expect('h1000 + 4 * 64, 32'd0, "abandoned entry of die 4");
        pb_request(5, 1, 9);
        wait_result(1'b0, 9);
        check_played(9, 5, 1, 5 * 64, 0);
        pb_return(pb_result[9].slot);
        repeat (200) @(posedge clk);

        // a read due on a die whose erase takes 20,000 cycles: with erase
        // suspend it runs within a suspend, without it waits for the erase
        long_erase_block = 7;
        reg_write(16'h2010 + 4 * 5, 32'h0099_0001);
        streams[5].file = 32'h0099;
        source_stream.push_back(5); source_words.push_back(1024);
        wait (pages_taken == PAGES_TOTAL + 1);
        suspend_die = sb_offset[7];
        while (!(die_busy[suspend_die] && die_op[suspend_die] == 2)) @(posedge clk);
        start = cycle;
        pb_request(4, (suspend_die + 31) % 32, 10);
        wait_result(1'b0, 10);
        elapsed = cycle - start;
        $display("read on die %0d during its erase answered after %0d cycles, %0d suspends, %0d resumes",
                 suspend_die, elapsed, suspends, resumes);
        check_played(10, 4, (suspend_die + 31) % 32, resolve(suspend_die, 4, 0) * 64, 0);
        pb_return(pb_result[10].slot);
        if (ERASE_SUSPEND != 0)
            check(elapsed < 3000 && suspends >= 1 && resumes >= 1 && ops_in_suspend >= 1,
                  $sformatf("read during a suspend took %0d cycles (%0d suspends, %0d resumes, %0d operations in a suspend)",
                            elapsed, suspends, resumes, ops_in_suspend));
        else
            check(elapsed > 15000 && suspends == 0, $sformatf("read took %0d cycles with %0d suspends and erase suspend off",
                                                              elapsed, suspends));
        while (programs_passed != PAGES_TOTAL + 1 || slots_held() != 0) @(posedge clk);
        repeat (200) @(posedge clk);

        // totals
        // five scanned blocks on 32 dies, page 1 only where page 0 is not
        // marked, three access reads, thirteen playback and two scrub reads
        played = 13;
        reg_expect(BASE + 'hB8, 32'(reads), "READS");
        check(reads == 5 * 32 * 2 - 3 + 3 + played + 2, $sformatf("%0d reads seen, expected %0d", reads, 5 * 32 * 2 - 3 + 3 + played + 2));
        reg_expect(BASE + 'hBC, 32'd0, "READ_FAILURES");
        reg_expect(BASE + 'hC8, 32'd0, "READ_SLOTS at the end");
        // 32 dies of superblock 4, 23 of superblock 5, one of 6 and one of 7,
        // the replacement of die 2, the system block and the two relocations
        check(erases == 61, $sformatf("%0d erases, expected 61", erases));

        for (int i = 0; i < 48; i++)
            check(slot_kind[i] == SLOT_FREE, $sformatf("slot %0d still held at the end", i));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "file_smoke failed");
        $finish;
    end

endmodule
