`timescale 1ns / 1ps
`default_nettype none

module code_tb;

    integer passed = 0;
    integer failed = 0;

    reg  [7:0] data;
    reg        k;
    reg        rd;
    wire [9:0] code;
    wire       rd_next;
    reg  [9:0] received;
    reg        rd_known;
    wire [7:0] decoded;
    wire       decoded_k, violation, rd_decoded;

    encode_8b10b encoder (
        .data (data), .k (k), .rd_in (rd), .code (code), .rd_out (rd_next)
    );

    decode_8b10b decoder (
        .code (received), .rd_in (rd), .rd_known (rd_known),
        .data (decoded), .k (decoded_k), .violation (violation), .rd_out (rd_decoded)
    );

    task automatic check(input bit condition, input string name);
        if (condition) passed++;
        else begin
            failed++;
            if (failed < 20) $display("FAIL %s", name);
        end
    endtask

    function automatic integer ones(input [9:0] value);
        integer count = 0;
        for (integer bit_index = 0; bit_index < 10; bit_index++) count += value[bit_index];
        return count;
    endfunction

    // IEEE 802.3 clause 36 code tables, abcdei and fghj, negative and positive column
    reg [5:0] six_minus [0:31];
    reg [5:0] six_plus [0:31];
    reg [3:0] four_minus [0:7];
    reg [3:0] four_plus [0:7];
    reg [9:0] k_minus [0:11];
    reg [9:0] k_plus [0:11];
    reg       table_valid [0:2047];
    reg [8:0] table_value [0:2047];

    function automatic integer ones_in(input [9:0] value, input integer width);
        integer count = 0;
        for (integer bit_index = 0; bit_index < width; bit_index++) count += value[bit_index];
        return count;
    endfunction

    // running disparity after a code group, by sub-block (36.2.4.4)
    function automatic bit rd_after(input [9:0] group, input bit rd_before);
        bit rd_middle;
        integer six_ones, four_ones;
        six_ones = ones_in({4'd0, group[9:4]}, 6);
        four_ones = ones_in({6'd0, group[3:0]}, 4);
        rd_middle = six_ones > 3 || group[9:4] == 6'b000111 ? 1'b1 :
                    six_ones < 3 || group[9:4] == 6'b111000 ? 1'b0 : rd_before;
        return four_ones > 2 || group[3:0] == 4'b0011 ? 1'b1 :
               four_ones < 2 || group[3:0] == 4'b1100 ? 1'b0 : rd_middle;
    endfunction

    function automatic [9:0] table_code(input [7:0] value, input bit is_k, input bit rd_before);
        bit rd_middle;
        bit alternate;
        reg [5:0] six;
        reg [3:0] four;
        if (is_k)
            for (integer entry = 0; entry < 12; entry++)
                if (k_values[entry] == value) return rd_before ? k_plus[entry] : k_minus[entry];
        six = rd_before ? six_plus[value[4:0]] : six_minus[value[4:0]];
        rd_middle = ones_in({4'd0, six}, 6) > 3 || six == 6'b000111 ? 1'b1 :
                    ones_in({4'd0, six}, 6) < 3 || six == 6'b111000 ? 1'b0 : rd_before;
        alternate = value[7:5] == 3'd7 &&
                    (rd_middle ? (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14)
                               : (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20));
        four = alternate ? (rd_middle ? 4'b1000 : 4'b0111) : rd_middle ? four_plus[value[7:5]] : four_minus[value[7:5]];
        return {six, four};
    endfunction

    reg [7:0] k_values [0:11];
    integer   index, value, polarity, valid_codes;
    integer   flip, comma_clean, comma_wrong_rd, comma_kept, data_to_comma, data_flips;
    reg [9:0] sent;
    reg       rd_sent;
    reg       seen [0:2047];
    integer   table_pairs, rd_misses, not_judged;

    // lane receiver fed with a serial symbol stream, bit a first
    reg        lane_clk = 1'b0;
    reg        lane_rst = 1'b1;
    reg  [3:0] lane_bits = 4'd0;
    wire       lane_valid, lane_violation, lane_k;
    wire [7:0] lane_data;
    integer    lane_comma_run = 0;
    integer    lane_first_data = -1;
    reg        lane_bit_queue [$];
    integer    lane_symbols_out = 0;
    integer    lane_violation_at [$];

    always #4 lane_clk = !lane_clk;

    lane_rx lane (
        .clk (lane_clk), .rst (lane_rst), .bits (lane_bits), .align_enable (1'b1),
        .symbol_valid (lane_valid), .symbol_data (lane_data), .symbol_k (lane_k),
        .symbol_violation (lane_violation), .comma_seen ()
    );

    always @(posedge lane_clk)
        if (lane_valid) begin
            if (lane_violation) lane_violation_at.push_back(lane_symbols_out);
            if (lane_k && lane_data == 8'hBC) lane_comma_run++;
            else if (lane_comma_run >= 16 && lane_first_data < 0) lane_first_data = lane_symbols_out;
            else lane_comma_run = 0;
            lane_symbols_out++;
        end

    // 40 ALIGN symbols, then D0.3 sent at negative disparity and received as 000000 0011, then data; the sender
    // keeps its own disparity, and the receiver's follows the sub-block rule
    task automatic lane_check();
        bit sender_rd, receiver_rd;
        reg [9:0] group;
        reg [9:0] stream [$];
        integer expected_at [$];
        integer first_data;
        integer errors_expected;
        integer errors_after;
        sender_rd = 1'b0;
        for (integer count = 0; count < 40; count++) begin
            stream.push_back(table_code(8'hBC, 1'b1, sender_rd));
            sender_rd = rd_after(stream[$], sender_rd);
        end
        first_data = stream.size();
        for (integer count = 0; count < 24; count++) begin
            group = table_code(count == 0 ? 8'h60 : 8'(count * 37 + 1), 1'b0, sender_rd);
            sender_rd = rd_after(group, sender_rd);
            if (count == 0) begin
                check(group == 10'b1001110011, "D0.3 at negative disparity is 100111 0011");
                group = 10'b0000000011;
            end
            stream.push_back(group);
        end
        for (integer count = 0; count < 8; count++) begin
            stream.push_back(table_code(8'hBC, 1'b1, sender_rd));
            sender_rd = rd_after(stream[$], sender_rd);
        end

        // what the standard's receiver reports, from the first comma on
        receiver_rd = 1'b0;
        foreach (stream[position]) begin
            if (!table_valid[{receiver_rd, stream[position]}]) expected_at.push_back(position);
            receiver_rd = rd_after(stream[position], receiver_rd);
        end

        // serialize, then a tail of ALIGN to flush the gearbox
        for (integer position = 0; position < stream.size() + 4; position++) begin
            group = position < stream.size() ? stream[position] : table_code(8'hBC, 1'b1, sender_rd);
            if (position >= stream.size()) sender_rd = rd_after(group, sender_rd);
            for (integer bit_index = 9; bit_index >= 0; bit_index--) lane_bit_queue.push_back(group[bit_index]);
        end
        while (lane_bit_queue.size() >= 4) begin
            @(negedge lane_clk);
            for (integer bit_index = 0; bit_index < 4; bit_index++) lane_bits[bit_index] = lane_bit_queue.pop_front();
        end
        repeat (10) @(posedge lane_clk);

        // positions counted from the first data symbol after the ALIGN run
        errors_expected = 0;
        errors_after = 0;
        foreach (expected_at[entry])
            if (expected_at[entry] >= first_data) begin
                errors_expected++;
                check(expected_at[entry] - first_data + lane_first_data inside {lane_violation_at},
                      $sformatf("lane reports the violation of symbol %0d", expected_at[entry] - first_data));
            end
        foreach (lane_violation_at[entry])
            if (lane_first_data >= 0 && lane_violation_at[entry] >= lane_first_data) errors_after++;
        $display("lane: %0d violations from the invalid group on, %0d by the standard's running disparity", errors_after,
                 errors_expected);
        check(lane_first_data >= 0, "lane delivered the data after the ALIGN run");
        check(errors_expected == 1, "the standard's receiver reports only the invalid group");
        check(errors_after == errors_expected, $sformatf("lane reports %0d violations after an invalid group, the standard %0d",
              errors_after, errors_expected));
    endtask

    initial begin
        k_values[0] = 8'hBC; k_values[1] = 8'h5C; k_values[2] = 8'h7C; k_values[3] = 8'h9C;
        k_values[4] = 8'hDC; k_values[5] = 8'hF7; k_values[6] = 8'hFB;
        k_values[7] = 8'h1C; k_values[8] = 8'h3C; k_values[9] = 8'hFC;
        k_values[10] = 8'hFD; k_values[11] = 8'hFE;
        {six_minus[0], six_minus[1], six_minus[2], six_minus[3], six_minus[4], six_minus[5], six_minus[6], six_minus[7]} =
            {6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000};
        {six_minus[8], six_minus[9], six_minus[10], six_minus[11], six_minus[12], six_minus[13], six_minus[14], six_minus[15]} =
            {6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111};
        {six_minus[16], six_minus[17], six_minus[18], six_minus[19], six_minus[20], six_minus[21], six_minus[22], six_minus[23]} =
            {6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010};
        {six_minus[24], six_minus[25], six_minus[26], six_minus[27], six_minus[28], six_minus[29], six_minus[30], six_minus[31]} =
            {6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
        for (index = 0; index < 32; index++)
            six_plus[index] = ones_in({4'd0, six_minus[index]}, 6) == 3 && index != 7 ? six_minus[index] : ~six_minus[index];
        {four_minus[0], four_minus[1], four_minus[2], four_minus[3], four_minus[4], four_minus[5], four_minus[6], four_minus[7]} =
            {4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
        for (index = 0; index < 8; index++)
            four_plus[index] = ones_in({6'd0, four_minus[index]}, 4) == 2 && index != 3 ? four_minus[index] : ~four_minus[index];
        {k_minus[0], k_minus[1], k_minus[2], k_minus[3], k_minus[4], k_minus[5]} =
            {10'b0011111010, 10'b0011110101, 10'b0011110011, 10'b0011110010, 10'b0011110110, 10'b1110101000};
        {k_minus[6], k_minus[7], k_minus[8], k_minus[9], k_minus[10], k_minus[11]} =
            {10'b1101101000, 10'b0011110100, 10'b0011111001, 10'b0011111000, 10'b1011101000, 10'b0111101000};
        for (index = 0; index < 12; index++) k_plus[index] = ~k_minus[index];
        for (index = 0; index < 2048; index++) table_valid[index] = 1'b0;
        for (polarity = 0; polarity < 2; polarity++)
            for (value = 0; value < 268; value++) begin
                sent = value >= 256 ? table_code(k_values[value - 256], 1'b1, polarity[0])
                                    : table_code(value[7:0], 1'b0, polarity[0]);
                table_valid[{polarity[0], sent}] = 1'b1;
                table_value[{polarity[0], sent}] = value >= 256 ? {1'b1, k_values[value - 256]} : {1'b0, value[7:0]};
            end
        rd_known = 1'b1;
        for (index = 0; index < 2048; index++) seen[index] = 1'b0;

        // known symbols
        data = 8'hBC; k = 1'b1; rd = 1'b0; #1;
        check(code == 10'b0011111010, "K28.5 at negative disparity");
        rd = 1'b1; #1;
        check(code == 10'b1100000101, "K28.5 at positive disparity");
        data = 8'h00; k = 1'b0; rd = 1'b0; #1;
        check(code == 10'b1001110100, "D0.0 at negative disparity");
        data = 8'hF1; rd = 1'b0; #1;
        check(code == 10'b1000110111, "D17.7 uses the alternate code");

        // every data byte and every K-character in use, both disparities
        for (polarity = 0; polarity < 2; polarity++)
            for (value = 0; value < 268; value++) begin
                rd   = polarity[0];
                k    = value >= 256;
                data = k ? k_values[value - 256] : value[7:0];
                #1;
                received = code;
                #1;
                check(decoded == data && decoded_k == k && !violation,
                      $sformatf("round trip %h k %0d rd %0d", data, k, rd));
                check(rd_decoded == rd_next, $sformatf("disparity after %h", data));
                check(ones(code) == 5 || ones(code) == (rd ? 4 : 6),
                      $sformatf("balance of %h", data));
                check(rd_next == (ones(code) == 5 ? rd : !rd), $sformatf("rd update %h", data));
                seen[{rd, code}] = 1'b1;
            end

        // every other symbol, or a symbol at the wrong disparity, is a violation
        valid_codes = 0;
        for (value = 0; value < 1024; value++) begin
            received = value[9:0];
            rd = 1'b0; #1;
            if (!violation) valid_codes++;
            if (!violation) check(seen[{1'b0, value[9:0]}], $sformatf("%b accepted at rd 0", received));
            rd = 1'b1; #1;
            if (!violation) valid_codes++;
            if (!violation) check(seen[{1'b1, value[9:0]}], $sformatf("%b accepted at rd 1", received));
        end
        check(valid_codes == 536, $sformatf("536 symbol and disparity pairs accepted, %0d found", valid_codes));

        // single bit errors of K28.5, and of data symbols that become K28.5
        comma_clean = 0; comma_wrong_rd = 0; comma_kept = 0;
        data = 8'hBC; k = 1'b1;
        for (polarity = 0; polarity < 2; polarity++)
            for (flip = 0; flip < 10; flip++) begin
                rd = polarity[0]; #1;
                sent = code; rd_sent = rd_next;
                received = sent ^ (10'd1 << flip); #1;
                if (!violation) begin
                    comma_clean++;
                    if (rd_decoded != rd_sent) comma_wrong_rd++;
                    if (decoded_k && decoded == 8'hBC) comma_kept++;
                end
            end
        $display("K28.5 with one bit in error: %0d of 20 valid, %0d of them with the wrong disparity after",
                 comma_clean, comma_wrong_rd);
        check(comma_clean == 10 && comma_wrong_rd == 10 && comma_kept == 0,
              "single bit errors of K28.5: 10 valid, all with the wrong disparity after, none K28.5");

        data_to_comma = 0; data_flips = 0;
        k = 1'b0;
        for (polarity = 0; polarity < 2; polarity++)
            for (value = 0; value < 256; value++) begin
                rd = polarity[0]; data = value[7:0]; #1;
                sent = code;
                for (flip = 0; flip < 10; flip++) begin
                    received = sent ^ (10'd1 << flip); #1;
                    data_flips++;
                    if (!violation && decoded_k && decoded == 8'hBC) data_to_comma++;
                end
            end
        $display("data symbols with one bit in error: %0d of %0d valid K28.5", data_to_comma, data_flips);
        check(data_to_comma == 6 && data_flips == 5120, "single bit errors that turn data into K28.5: 6 of 5120");

        // the typed-in tables against the encoder
        for (polarity = 0; polarity < 2; polarity++)
            for (value = 0; value < 268; value++) begin
                rd = polarity[0]; k = value >= 256; data = k ? k_values[value - 256] : value[7:0]; #1;
                check(code == table_code(data, k, rd), $sformatf("encoder %h k %0d rd %0d against the code table", data, k, rd));
            end

        // every code group at both disparities, known or not
        table_pairs = 0; rd_misses = 0; not_judged = 0;
        for (value = 0; value < 1024; value++)
            for (polarity = 0; polarity < 2; polarity++)
                for (flip = 0; flip < 2; flip++) begin
                    received = value[9:0]; rd = polarity[0]; rd_known = flip[0]; #1;
                    if (rd_decoded != rd_after(received, rd)) begin
                        rd_misses++;
                        if (rd_misses <= 8)
                            $display("FAIL %b %b rd_in %0d rd_known %0d gives rd_out %0d, the sub-block rule %0d",
                                     received[9:4], received[3:0], rd, rd_known, rd_decoded, rd_after(received, rd));
                    end
                    if (table_valid[{rd, received}]) begin
                        if (flip == 1) table_pairs++;
                        check(!violation && {decoded_k, decoded} == table_value[{rd, received}],
                              $sformatf("%b at rd %0d known %0d decodes to the table's %h", received, rd, rd_known,
                                        table_value[{rd, received}]));
                    end else if (rd_known) begin
                        check(violation, $sformatf("%b at rd %0d known %0d is a violation", received, rd, rd_known));
                    end else begin
                        not_judged++;
                    end
                end
        check(rd_misses == 0, $sformatf("rd_out follows the sub-block rule for all 4,096 cases, %0d differ", rd_misses));
        check(table_pairs == 536, $sformatf("536 table entries decoded, %0d found", table_pairs));
        $display("code groups outside the table's column for rd_in with rd_known low, violation not judged: %0d",
                 not_judged);

        // a lane that receives an invalid group, then valid groups at the sender's disparity
        lane_rst = 1'b1;
        repeat (4) @(posedge lane_clk);
        lane_rst = 1'b0;
        lane_check();

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "code_tb failed");
        $finish;
    end

endmodule

`default_nettype wire
