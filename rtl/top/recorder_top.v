`default_nettype none

module recorder_top #(
    parameter        FIRMWARE = "",
    parameter [0:0]  PRIMARY  = 1'b1
) (
    input  wire        ref_clk,
    input  wire        reset_n,

    output wire [4:0]  p0_tx_p,
    input  wire [4:0]  p0_rx_p,
    output wire [4:0]  p1_tx_p,
    input  wire [4:0]  p1_rx_p,

    inout  wire [7:0]  f0_dq,
    output wire        f0_cle,
    output wire        f0_ale,
    output wire        f0_we_n,
    output wire        f0_re_n,
    output wire        f0_wp_n,
    output wire [3:0]  f0_ce_n,
    input  wire [3:0]  f0_rb_n,

    inout  wire [7:0]  f1_dq,
    output wire        f1_cle,
    output wire        f1_ale,
    output wire        f1_we_n,
    output wire        f1_re_n,
    output wire        f1_wp_n,
    output wire [3:0]  f1_ce_n,
    input  wire [3:0]  f1_rb_n,

    inout  wire [7:0]  f2_dq,
    output wire        f2_cle,
    output wire        f2_ale,
    output wire        f2_we_n,
    output wire        f2_re_n,
    output wire        f2_wp_n,
    output wire [3:0]  f2_ce_n,
    input  wire [3:0]  f2_rb_n,

    inout  wire [7:0]  f3_dq,
    output wire        f3_cle,
    output wire        f3_ale,
    output wire        f3_we_n,
    output wire        f3_re_n,
    output wire        f3_wp_n,
    output wire [3:0]  f3_ce_n,
    input  wire [3:0]  f3_rb_n,

    inout  wire [7:0]  f4_dq,
    output wire        f4_cle,
    output wire        f4_ale,
    output wire        f4_we_n,
    output wire        f4_re_n,
    output wire        f4_wp_n,
    output wire [3:0]  f4_ce_n,
    input  wire [3:0]  f4_rb_n,

    inout  wire [7:0]  f5_dq,
    output wire        f5_cle,
    output wire        f5_ale,
    output wire        f5_we_n,
    output wire        f5_re_n,
    output wire        f5_wp_n,
    output wire [3:0]  f5_ce_n,
    input  wire [3:0]  f5_rb_n,

    inout  wire [7:0]  f6_dq,
    output wire        f6_cle,
    output wire        f6_ale,
    output wire        f6_we_n,
    output wire        f6_re_n,
    output wire        f6_wp_n,
    output wire [3:0]  f6_ce_n,
    input  wire [3:0]  f6_rb_n,

    inout  wire [7:0]  f7_dq,
    output wire        f7_cle,
    output wire        f7_ale,
    output wire        f7_we_n,
    output wire        f7_re_n,
    output wire        f7_wp_n,
    output wire [3:0]  f7_ce_n,
    input  wire [3:0]  f7_rb_n,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    output wire        cfg_cs_n,
    output wire        cfg_mosi,
    input  wire        cfg_miso,
    output wire        cfg_reload_n
);

    localparam [31:0] VERSION = 32'h0001_0000;

    // clocks and resets
    wire        sys_clk, fio_clk, ecc_clk, cpu_clk;
    wire        core_locked;
    wire [1:0]  tx_pll_clk, tx_locked, word_clk;
    wire        cpu_rst, sys_rst, fio_rst, ecc_hard_rst, ecc_rst;
    wire [1:0]  word_rst;
    wire [7:0]  channel_rst;

    // Reset copies, one per unit. sys_clk: switch, file engine, system
    // registers, decoders, playback, scrub, then per port the data link and
    // the playback sender. Per port: lanes, data link, port registers,
    // playback sender.
    localparam SYS_UNITS  = 10;
    localparam WORD_UNITS = 4;
    wire [SYS_UNITS-1:0]    sys_unit_rst;
    wire [2*WORD_UNITS-1:0] word_unit_hard_rst, word_unit_rst;
    wire [7:0]              channel_unit_rst;
    wire [15:0] soft_reset;

    clock_gen clocks (
        .ref_clk     (ref_clk),
        .sys_clk     (sys_clk),
        .fio_clk     (fio_clk),
        .ecc_clk     (ecc_clk),
        .cpu_clk     (cpu_clk),
        .core_locked (core_locked),
        .tx_pll_clk  (tx_pll_clk),
        .tx_locked   (tx_locked)
    );

    reset_gen #(
        .SYS_UNITS  (SYS_UNITS),
        .WORD_UNITS (WORD_UNITS)
    ) resets (
        .reset_n       (reset_n),
        .core_locked   (core_locked),
        .tx_locked     (tx_locked),
        .cpu_clk       (cpu_clk),
        .sys_clk       (sys_clk),
        .fio_clk       (fio_clk),
        .ecc_clk       (ecc_clk),
        .word_clk      (word_clk),
        .soft_reset    (soft_reset),
        .cpu_rst       (cpu_rst),
        .sys_rst       (sys_rst),
        .fio_rst       (fio_rst),
        .ecc_hard_rst  (ecc_hard_rst),
        .ecc_rst       (ecc_rst),
        .word_hard_rst (),
        .word_rst      (word_rst),
        .channel_rst   (channel_rst),
        .sys_unit_rst       (sys_unit_rst),
        .word_unit_hard_rst (word_unit_hard_rst),
        .word_unit_rst      (word_unit_rst),
        .channel_unit_rst   (channel_unit_rst)
    );

    // register bus to the domains
    wire [3:0]  domain_valid, domain_ready;
    wire [4*49-1:0] domain_request;
    wire [4*33-1:0] domain_response;

    // link ports
    wire [1:0]      link_up;
    wire [2*88-1:0] vc_avail;
    wire [1:0]      vc_ready, vc_rd, vc_rd_valid;
    wire [2*3-1:0]  vc_rd_vc;
    wire [2*32-1:0] vc_rd_data;
    wire [2*5-1:0]  tx_pins, rx_pins;

    assign p0_tx_p = tx_pins[4:0];
    assign p1_tx_p = tx_pins[9:5];
    assign rx_pins = {p1_rx_p, p0_rx_p};

    // playback transmit, one sender per port
    wire [1:0]  push_valid, push_ready;
    wire [68:0] push_data;
    wire [31:0] taken_words;
    wire [1:0]  sender_reset_event, sender_hard_event, sender_in_reset;

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : link
            wire        rx_valid, rx_error, lane_up, tx_ready, tx_valid;
            wire [31:0] rx_data, tx_data;
            wire [3:0]  rx_k, tx_k;
            wire        retrain, clock_present, lanes_deskewed;
            wire [3:0]  lane_trained, init_state;
            wire [2:0]  train_state;
            wire [27:0] lane_taps;
            wire [63:0] code_errors;
            wire [7:0]  retrains;
            wire [31:0] crc_errors, frames_rx, frames_tx, nack_rx, nack_tx;
            wire [31:0] resent, ack_timeouts, protocol_errors;
            wire        src_valid, src_ready, src_last;
            wire [2:0]  src_vc;
            wire [8:0]  src_length;
            wire [31:0] src_data;

            lane_port lanes (
                .rx_clk_pin     (rx_pins[5*port + 4]),
                .rx_lane_pin    (rx_pins[5*port +: 4]),
                .tx_clk_pin     (tx_pins[5*port + 4]),
                .tx_lane_pin    (tx_pins[5*port +: 4]),
                .tx_eclk        (tx_pll_clk[port]),
                .word_clk       (word_clk[port]),
                .word_rst       (word_unit_rst[WORD_UNITS*port + 0]),
                .word_hard_rst  (word_unit_hard_rst[WORD_UNITS*port + 0]),
                .rx_valid       (rx_valid),
                .rx_data        (rx_data),
                .rx_k           (rx_k),
                .rx_error       (rx_error),
                .lane_up        (lane_up),
                .tx_ready       (tx_ready),
                .tx_valid       (tx_valid),
                .tx_data        (tx_data),
                .tx_k           (tx_k),
                .retrain        (retrain),
                .clock_present  (clock_present),
                .lanes_deskewed (lanes_deskewed),
                .lane_trained   (lane_trained),
                .train_state    (train_state),
                .lane_taps      (lane_taps),
                .code_errors    (code_errors),
                .retrains       (retrains)
            );

            data_link link_layer (
                .word_clk        (word_clk[port]),
                .word_rst        (word_unit_rst[WORD_UNITS*port + 1]),
                .word_hard_rst   (word_unit_hard_rst[WORD_UNITS*port + 1]),
                .rx_valid        (rx_valid),
                .rx_data         (rx_data),
                .rx_k            (rx_k),
                .rx_error        (rx_error),
                .lane_up         (lane_up),
                .tx_ready        (tx_ready),
                .tx_valid        (tx_valid),
                .tx_data         (tx_data),
                .tx_k            (tx_k),
                .sys_clk         (sys_clk),
                .sys_rst         (sys_unit_rst[6 + 2*port]),
                .vc_avail        (vc_avail[88*port +: 88]),
                .vc_ready        (vc_ready[port]),
                .vc_rd           (vc_rd[port]),
                .vc_rd_vc        (vc_rd_vc[3*port +: 3]),
                .vc_rd_valid     (vc_rd_valid[port]),
                .vc_rd_data      (vc_rd_data[32*port +: 32]),
                .src_valid       (src_valid),
                .src_ready       (src_ready),
                .src_vc          (src_vc),
                .src_length      (src_length),
                .src_data        (src_data),
                .src_last        (src_last),
                .link_up         (link_up[port]),
                .init_state      (init_state),
                .crc_errors      (crc_errors),
                .frames_rx       (frames_rx),
                .frames_tx       (frames_tx),
                .nack_rx         (nack_rx),
                .nack_tx         (nack_tx),
                .resent          (resent),
                .ack_timeouts    (ack_timeouts),
                .protocol_errors (protocol_errors)
            );

            playback_sender sender (
                .sys_clk       (sys_clk),
                .sys_rst       (sys_unit_rst[7 + 2*port]),
                .push_valid    (push_valid[port]),
                .push_ready    (push_ready[port]),
                .push_data     (push_data),
                .taken_words   (taken_words[16*port +: 16]),
                .reset_event   (sender_reset_event[port]),
                .hard_event    (sender_hard_event[port]),
                .in_reset      (sender_in_reset[port]),
                .word_clk      (word_clk[port]),
                .word_rst      (word_unit_rst[WORD_UNITS*port + 3]),
                .word_hard_rst (word_unit_hard_rst[WORD_UNITS*port + 3]),
                .src_valid     (src_valid),
                .src_ready     (src_ready),
                .src_vc        (src_vc),
                .src_length    (src_length),
                .src_data      (src_data),
                .src_last      (src_last)
            );

            port_regs registers (
                .clk             (word_clk[port]),
                .rst             (word_unit_rst[WORD_UNITS*port + 2]),
                .reg_valid       (domain_valid[port]),
                .reg_request     (domain_request[49*port +: 49]),
                .reg_ready       (domain_ready[port]),
                .reg_response    (domain_response[33*port +: 33]),
                .clock_present   (clock_present),
                .lanes_up        (lane_up),
                .lane_trained    (lane_trained),
                .lane_taps       (lane_taps),
                .code_errors     (code_errors),
                .retrains        (retrains),
                .retrain         (retrain),
                .link_up         (link_up[port]),
                .init_state      (init_state),
                .crc_errors      (crc_errors),
                .frames_rx       (frames_rx),
                .frames_tx       (frames_tx),
                .nack_rx         (nack_rx),
                .nack_tx         (nack_tx),
                .resent          (resent),
                .ack_timeouts    (ack_timeouts),
                .protocol_errors (protocol_errors)
            );

            wire unused_lane_status = &{1'b0, lanes_deskewed, train_state};
        end
    endgenerate

    // page-buffer switch
    localparam CLIENTS = 12;
    localparam CLIENT_FILE = 11;

    wire                    page_valid, page_ready;
    wire [3:0]              page_stream;
    wire [5:0]              page_slot;
    wire [10:0]             page_words;
    wire                    close_valid, close_ready;
    wire [3:0]              close_stream;
    wire                    free_valid, free_ready;
    wire [5:0]              free_slot;
    wire                    alloc_valid, alloc_ready;
    wire [5:0]              alloc_slot;
    wire [5:0]              slots_free, slots_peak;
    wire [CLIENTS-1:0]      req_valid, req_ready, req_write, req_spare;
    wire [CLIENTS*6-1:0]    req_slot;
    wire [CLIENTS*9-1:0]    req_word;
    wire [CLIENTS*64-1:0]   req_wdata;
    wire [CLIENTS-1:0]      rsp_valid, rsp_error;
    wire [CLIENTS*64-1:0]   rsp_data;
    wire                    switch_clear;
    wire [31:0]             ecc_corrected, ecc_uncorrectable;
    wire [15:0]             ecc_error_addr;
    wire                    ecc_error_double;

    page_switch switch (
        .clk               (sys_clk),
        .rst               (sys_unit_rst[0]),
        .vc_avail          (vc_avail),
        .vc_ready          (vc_ready),
        .vc_rd             (vc_rd),
        .vc_rd_vc          (vc_rd_vc),
        .vc_rd_valid       (vc_rd_valid),
        .vc_rd_data        (vc_rd_data),
        .page_valid        (page_valid),
        .page_ready        (page_ready),
        .page_stream       (page_stream),
        .page_slot         (page_slot),
        .page_words        (page_words),
        .close_valid       (close_valid),
        .close_ready       (close_ready),
        .close_stream      (close_stream),
        .free_valid        (free_valid),
        .free_ready        (free_ready),
        .free_slot         (free_slot),
        .alloc_valid       (alloc_valid),
        .alloc_ready       (alloc_ready),
        .alloc_slot        (alloc_slot),
        .slots_free        (slots_free),
        .slots_peak        (slots_peak),
        .req_valid         (req_valid),
        .req_ready         (req_ready),
        .req_write         (req_write),
        .req_spare         (req_spare),
        .req_slot          (req_slot),
        .req_word          (req_word),
        .req_wdata         (req_wdata),
        .rsp_valid         (rsp_valid),
        .rsp_data          (rsp_data),
        .rsp_error         (rsp_error),
        .stats_clear       (switch_clear),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .ecc_error_addr    (ecc_error_addr),
        .ecc_error_double  (ecc_error_double)
    );

    // sector decoders, clients 8 and 9
    localparam CLIENT_DECODER  = 8;
    localparam CLIENT_PLAYBACK = 10;

    wire        dec_valid, dec_ready, res_valid, res_ready;
    wire [5:0]  dec_slot, res_slot;
    wire [31:0] res_status;

    sector_decoders #(.T_MAX(24)) decoders (
        .sys_clk      (sys_clk),
        .sys_rst      (sys_unit_rst[3]),
        .ecc_clk      (ecc_clk),
        .ecc_rst      (ecc_rst),
        .dec_valid    (dec_valid),
        .dec_ready    (dec_ready),
        .dec_slot     (dec_slot),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_slot     (res_slot),
        .res_status   (res_status),
        .req_valid    (req_valid[CLIENT_DECODER +: 2]),
        .req_ready    (req_ready[CLIENT_DECODER +: 2]),
        .req_write    (req_write[CLIENT_DECODER +: 2]),
        .req_spare    (req_spare[CLIENT_DECODER +: 2]),
        .req_slot     (req_slot[CLIENT_DECODER*6 +: 12]),
        .req_word     (req_word[CLIENT_DECODER*9 +: 18]),
        .req_wdata    (req_wdata[CLIENT_DECODER*64 +: 128]),
        .rsp_valid    (rsp_valid[CLIENT_DECODER +: 2]),
        .rsp_data     (rsp_data[CLIENT_DECODER*64 +: 128]),
        .rsp_error    (rsp_error[CLIENT_DECODER +: 2]),
        .reg_valid    (domain_valid[3]),
        .reg_request  (domain_request[3*49 +: 49]),
        .reg_ready    (domain_ready[3]),
        .reg_response (domain_response[3*33 +: 33])
    );

    // playback, client 10
    wire        pb_rd_valid, pb_rd_ready, pb_done_valid, pb_done_ready;
    wire        pb_ret_valid, pb_ret_ready;
    wire [11:0] pb_rd_superblock;
    wire [10:0] pb_rd_page;
    wire [3:0]  pb_rd_tag, pb_done_tag;
    wire [5:0]  pb_done_slot, pb_done_block_page, pb_ret_slot;
    wire [4:0]  pb_done_die;
    wire [31:0] pb_done_status;
    wire        playback_reg_valid, playback_reg_ready;
    wire [32:0] playback_reg_response;

    playback_engine playback (
        .clk             (sys_clk),
        .rst             (sys_unit_rst[4]),
        .reg_valid       (playback_reg_valid),
        .reg_request     (file_reg_request),
        .reg_ready       (playback_reg_ready),
        .reg_response    (playback_reg_response),
        .rd_valid        (pb_rd_valid),
        .rd_ready        (pb_rd_ready),
        .rd_superblock   (pb_rd_superblock),
        .rd_page         (pb_rd_page),
        .rd_tag          (pb_rd_tag),
        .done_valid      (pb_done_valid),
        .done_ready      (pb_done_ready),
        .done_tag        (pb_done_tag),
        .done_slot       (pb_done_slot),
        .done_die        (pb_done_die),
        .done_block_page (pb_done_block_page),
        .done_status     (pb_done_status),
        .ret_valid       (pb_ret_valid),
        .ret_ready       (pb_ret_ready),
        .ret_slot        (pb_ret_slot),
        .req_valid       (req_valid[CLIENT_PLAYBACK]),
        .req_ready       (req_ready[CLIENT_PLAYBACK]),
        .req_write       (req_write[CLIENT_PLAYBACK]),
        .req_spare       (req_spare[CLIENT_PLAYBACK]),
        .req_slot        (req_slot[CLIENT_PLAYBACK*6 +: 6]),
        .req_word        (req_word[CLIENT_PLAYBACK*9 +: 9]),
        .req_wdata       (req_wdata[CLIENT_PLAYBACK*64 +: 64]),
        .rsp_valid       (rsp_valid[CLIENT_PLAYBACK]),
        .rsp_data        (rsp_data[CLIENT_PLAYBACK*64 +: 64]),
        .rsp_error       (rsp_error[CLIENT_PLAYBACK]),
        .push_valid      (push_valid),
        .push_ready      (push_ready),
        .push_data       (push_data),
        .taken_words     (taken_words),
        .reset_event     (sender_reset_event),
        .hard_event      (sender_hard_event),
        .in_reset        (sender_in_reset)
    );

    // scrub
    wire        sc_rd_valid, sc_rd_ready, sc_done_valid, sc_done_ready;
    wire        sc_ret_valid, sc_ret_ready;
    wire [11:0] sc_rd_superblock;
    wire [10:0] sc_rd_page;
    wire [3:0]  sc_rd_tag, sc_done_tag;
    wire [5:0]  sc_done_slot, sc_done_block_page, sc_ret_slot;
    wire [4:0]  sc_done_die;
    wire [31:0] sc_done_status;
    wire        rl_valid, rl_ready, rl_done_valid;
    wire [1:0]  rl_op, rl_done_status;
    wire [4:0]  rl_die;
    wire [11:0] rl_superblock;
    wire [5:0]  rl_block_page, rl_slot;
    wire [3:0]  rl_lost;
    wire        scrub_reg_valid, scrub_reg_ready;
    wire [32:0] scrub_reg_response;

    scrub_engine scrub (
        .clk             (sys_clk),
        .rst             (sys_unit_rst[5]),
        .reg_valid       (scrub_reg_valid),
        .reg_request     (file_reg_request),
        .reg_ready       (scrub_reg_ready),
        .reg_response    (scrub_reg_response),
        .rd_valid        (sc_rd_valid),
        .rd_ready        (sc_rd_ready),
        .rd_superblock   (sc_rd_superblock),
        .rd_page         (sc_rd_page),
        .rd_tag          (sc_rd_tag),
        .done_valid      (sc_done_valid),
        .done_ready      (sc_done_ready),
        .done_tag        (sc_done_tag),
        .done_slot       (sc_done_slot),
        .done_die        (sc_done_die),
        .done_block_page (sc_done_block_page),
        .done_status     (sc_done_status),
        .ret_valid       (sc_ret_valid),
        .ret_ready       (sc_ret_ready),
        .ret_slot        (sc_ret_slot),
        .rl_valid        (rl_valid),
        .rl_ready        (rl_ready),
        .rl_op           (rl_op),
        .rl_die          (rl_die),
        .rl_superblock   (rl_superblock),
        .rl_block_page   (rl_block_page),
        .rl_slot         (rl_slot),
        .rl_lost         (rl_lost),
        .rl_done_valid   (rl_done_valid),
        .rl_done_status  (rl_done_status)
    );

    // file engine
    wire [7:0]      cmd_valid, cmd_ready, cmd_strength, cpl_valid, cpl_ready;
    wire [8*3-1:0]  cmd_op;
    wire [8*2-1:0]  cmd_target, cpl_target, cpl_status;
    wire [8*18-1:0] cmd_row;
    wire [8*6-1:0]  cmd_slot;
    wire            file_reg_valid, file_reg_ready;
    wire [48:0]     file_reg_request;
    wire [32:0]     file_reg_response;

    file_engine #(.ERASE_SUSPEND(1)) files (
        .clk           (sys_clk),
        .rst           (sys_unit_rst[1]),
        .page_valid    (page_valid),
        .page_ready    (page_ready),
        .page_stream   (page_stream),
        .page_slot     (page_slot),
        .page_words    (page_words),
        .close_valid   (close_valid),
        .close_ready   (close_ready),
        .close_stream  (close_stream),
        .free_valid    (free_valid),
        .free_ready    (free_ready),
        .free_slot     (free_slot),
        .req_valid     (req_valid[CLIENT_FILE]),
        .req_ready     (req_ready[CLIENT_FILE]),
        .req_write     (req_write[CLIENT_FILE]),
        .req_spare     (req_spare[CLIENT_FILE]),
        .req_slot      (req_slot[CLIENT_FILE*6 +: 6]),
        .req_word      (req_word[CLIENT_FILE*9 +: 9]),
        .req_wdata     (req_wdata[CLIENT_FILE*64 +: 64]),
        .rsp_valid     (rsp_valid[CLIENT_FILE]),
        .rsp_data      (rsp_data[CLIENT_FILE*64 +: 64]),
        .rsp_error     (rsp_error[CLIENT_FILE]),
        .alloc_valid   (alloc_valid),
        .alloc_ready   (alloc_ready),
        .alloc_slot    (alloc_slot),
        .pb_rd_valid        (pb_rd_valid),
        .pb_rd_ready        (pb_rd_ready),
        .pb_rd_superblock   (pb_rd_superblock),
        .pb_rd_page         (pb_rd_page),
        .pb_rd_tag          (pb_rd_tag),
        .pb_done_valid      (pb_done_valid),
        .pb_done_ready      (pb_done_ready),
        .pb_done_tag        (pb_done_tag),
        .pb_done_slot       (pb_done_slot),
        .pb_done_die        (pb_done_die),
        .pb_done_block_page (pb_done_block_page),
        .pb_done_status     (pb_done_status),
        .pb_ret_valid       (pb_ret_valid),
        .pb_ret_ready       (pb_ret_ready),
        .pb_ret_slot        (pb_ret_slot),
        .sc_rd_valid        (sc_rd_valid),
        .sc_rd_ready        (sc_rd_ready),
        .sc_rd_superblock   (sc_rd_superblock),
        .sc_rd_page         (sc_rd_page),
        .sc_rd_tag          (sc_rd_tag),
        .sc_done_valid      (sc_done_valid),
        .sc_done_ready      (sc_done_ready),
        .sc_done_tag        (sc_done_tag),
        .sc_done_slot       (sc_done_slot),
        .sc_done_die        (sc_done_die),
        .sc_done_block_page (sc_done_block_page),
        .sc_done_status     (sc_done_status),
        .sc_ret_valid       (sc_ret_valid),
        .sc_ret_ready       (sc_ret_ready),
        .sc_ret_slot        (sc_ret_slot),
        .dec_valid     (dec_valid),
        .dec_ready     (dec_ready),
        .dec_slot      (dec_slot),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_slot      (res_slot),
        .res_status    (res_status),
        .rl_valid      (rl_valid),
        .rl_ready      (rl_ready),
        .rl_op         (rl_op),
        .rl_die        (rl_die),
        .rl_superblock (rl_superblock),
        .rl_block_page (rl_block_page),
        .rl_slot       (rl_slot),
        .rl_lost       (rl_lost),
        .rl_done_valid (rl_done_valid),
        .rl_done_status(rl_done_status),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_op        (cmd_op),
        .cmd_target    (cmd_target),
        .cmd_row       (cmd_row),
        .cmd_slot      (cmd_slot),
        .cmd_strength  (cmd_strength),
        .cpl_valid     (cpl_valid),
        .cpl_ready     (cpl_ready),
        .cpl_target    (cpl_target),
        .cpl_status    (cpl_status),
        .channel_reset (channel_rst),
        .reg_valid     (file_reg_valid),
        .reg_request   (file_reg_request),
        .reg_ready     (file_reg_ready),
        .reg_response  (file_reg_response)
    );

    // flash channels
    wire [7:0]      channel_slow;
    wire [8*4-1:0]  channel_capture;
    wire [8*4-1:0]  channel_busy, channel_rb;
    wire [8*32-1:0] channel_operations, channel_failures, channel_timeouts;
    wire [7:0]      flash_cle, flash_ale, flash_we_n, flash_re_n, flash_wp_n, flash_dq_oe;
    wire [8*4-1:0]  flash_ce_n, flash_rb_n;
    wire [8*8-1:0]  flash_dq_out, flash_dq_in;

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : flash
            // The file engine sits in the middle of the die and the
            // channels at its edges, so both handshakes are registered.
            wire        command_valid, command_ready, command_strength;
            wire [2:0]  command_op;
            wire [1:0]  command_target;
            wire [17:0] command_row;
            wire [5:0]  command_slot;
            wire        completion_valid, completion_ready;
            wire [1:0]  completion_target, completion_status;

            register_slice #(.WIDTH(30)) command_slice (
                .clk       (sys_clk),
                .rst       (channel_unit_rst[channel]),
                .in_valid  (cmd_valid[channel]),
                .in_ready  (cmd_ready[channel]),
                .in_data   ({cmd_op[3*channel +: 3], cmd_target[2*channel +: 2], cmd_row[18*channel +: 18],
                             cmd_slot[6*channel +: 6], cmd_strength[channel]}),
                .out_valid (command_valid),
                .out_ready (command_ready),
                .out_data  ({command_op, command_target, command_row, command_slot, command_strength})
            );

            register_slice #(.WIDTH(4)) completion_slice (
                .clk       (sys_clk),
                .rst       (channel_unit_rst[channel]),
                .in_valid  (completion_valid),
                .in_ready  (completion_ready),
                .in_data   ({completion_target, completion_status}),
                .out_valid (cpl_valid[channel]),
                .out_ready (cpl_ready[channel]),
                .out_data  ({cpl_target[2*channel +: 2], cpl_status[2*channel +: 2]})
            );

            onfi_channel #(.T(24)) controller (
                .sys_clk          (sys_clk),
                .fio_clk          (fio_clk),
                .rst              (channel_unit_rst[channel]),
                .cfg_slow         (channel_slow[channel]),
                .cfg_capture      (channel_capture[4*channel +: 4]),
                .cmd_valid        (command_valid),
                .cmd_ready        (command_ready),
                .cmd_op           (command_op),
                .cmd_target       (command_target),
                .cmd_row          (command_row),
                .cmd_slot         (command_slot),
                .cmd_strength     (command_strength),
                .cpl_valid        (completion_valid),
                .cpl_ready        (completion_ready),
                .cpl_target       (completion_target),
                .cpl_status       (completion_status),
                .req_valid        (req_valid[channel]),
                .req_ready        (req_ready[channel]),
                .req_write        (req_write[channel]),
                .req_spare        (req_spare[channel]),
                .req_slot         (req_slot[6*channel +: 6]),
                .req_word         (req_word[9*channel +: 9]),
                .req_wdata        (req_wdata[64*channel +: 64]),
                .rsp_valid        (rsp_valid[channel]),
                .rsp_data         (rsp_data[64*channel +: 64]),
                .rsp_error        (rsp_error[channel]),
                .target_busy      (channel_busy[4*channel +: 4]),
                .target_ready     (channel_rb[4*channel +: 4]),
                .count_operations (channel_operations[32*channel +: 32]),
                .count_failures   (channel_failures[32*channel +: 32]),
                .count_timeouts   (channel_timeouts[32*channel +: 32]),
                .flash_ce_n       (flash_ce_n[4*channel +: 4]),
                .flash_rb_n       (flash_rb_n[4*channel +: 4]),
                .flash_cle        (flash_cle[channel]),
                .flash_ale        (flash_ale[channel]),
                .flash_we_n       (flash_we_n[channel]),
                .flash_re_n       (flash_re_n[channel]),
                .flash_wp_n       (flash_wp_n[channel]),
                .flash_dq_out     (flash_dq_out[8*channel +: 8]),
                .flash_dq_oe      (flash_dq_oe[channel]),
                .flash_dq_in      (flash_dq_in[8*channel +: 8])
            );
        end
    endgenerate

    assign f0_dq   = flash_dq_oe[0] ? flash_dq_out[7:0] : 8'bzzzz_zzzz;
    assign f0_cle  = flash_cle[0];
    assign f0_ale  = flash_ale[0];
    assign f0_we_n = flash_we_n[0];
    assign f0_re_n = flash_re_n[0];
    assign f0_wp_n = flash_wp_n[0];
    assign f0_ce_n = flash_ce_n[3:0];
    assign flash_dq_in[7:0] = f0_dq;
    assign flash_rb_n[3:0] = f0_rb_n;

    assign f1_dq   = flash_dq_oe[1] ? flash_dq_out[15:8] : 8'bzzzz_zzzz;
    assign f1_cle  = flash_cle[1];
    assign f1_ale  = flash_ale[1];
    assign f1_we_n = flash_we_n[1];
    assign f1_re_n = flash_re_n[1];
    assign f1_wp_n = flash_wp_n[1];
    assign f1_ce_n = flash_ce_n[7:4];
    assign flash_dq_in[15:8] = f1_dq;
    assign flash_rb_n[7:4] = f1_rb_n;

    assign f2_dq   = flash_dq_oe[2] ? flash_dq_out[23:16] : 8'bzzzz_zzzz;
    assign f2_cle  = flash_cle[2];
    assign f2_ale  = flash_ale[2];
    assign f2_we_n = flash_we_n[2];
    assign f2_re_n = flash_re_n[2];
    assign f2_wp_n = flash_wp_n[2];
    assign f2_ce_n = flash_ce_n[11:8];
    assign flash_dq_in[23:16] = f2_dq;
    assign flash_rb_n[11:8] = f2_rb_n;

    assign f3_dq   = flash_dq_oe[3] ? flash_dq_out[31:24] : 8'bzzzz_zzzz;
    assign f3_cle  = flash_cle[3];
    assign f3_ale  = flash_ale[3];
    assign f3_we_n = flash_we_n[3];
    assign f3_re_n = flash_re_n[3];
    assign f3_wp_n = flash_wp_n[3];
    assign f3_ce_n = flash_ce_n[15:12];
    assign flash_dq_in[31:24] = f3_dq;
    assign flash_rb_n[15:12] = f3_rb_n;

    assign f4_dq   = flash_dq_oe[4] ? flash_dq_out[39:32] : 8'bzzzz_zzzz;
    assign f4_cle  = flash_cle[4];
    assign f4_ale  = flash_ale[4];
    assign f4_we_n = flash_we_n[4];
    assign f4_re_n = flash_re_n[4];
    assign f4_wp_n = flash_wp_n[4];
    assign f4_ce_n = flash_ce_n[19:16];
    assign flash_dq_in[39:32] = f4_dq;
    assign flash_rb_n[19:16] = f4_rb_n;

    assign f5_dq   = flash_dq_oe[5] ? flash_dq_out[47:40] : 8'bzzzz_zzzz;
    assign f5_cle  = flash_cle[5];
    assign f5_ale  = flash_ale[5];
    assign f5_we_n = flash_we_n[5];
    assign f5_re_n = flash_re_n[5];
    assign f5_wp_n = flash_wp_n[5];
    assign f5_ce_n = flash_ce_n[23:20];
    assign flash_dq_in[47:40] = f5_dq;
    assign flash_rb_n[23:20] = f5_rb_n;

    assign f6_dq   = flash_dq_oe[6] ? flash_dq_out[55:48] : 8'bzzzz_zzzz;
    assign f6_cle  = flash_cle[6];
    assign f6_ale  = flash_ale[6];
    assign f6_we_n = flash_we_n[6];
    assign f6_re_n = flash_re_n[6];
    assign f6_wp_n = flash_wp_n[6];
    assign f6_ce_n = flash_ce_n[27:24];
    assign flash_dq_in[55:48] = f6_dq;
    assign flash_rb_n[27:24] = f6_rb_n;

    assign f7_dq   = flash_dq_oe[7] ? flash_dq_out[63:56] : 8'bzzzz_zzzz;
    assign f7_cle  = flash_cle[7];
    assign f7_ale  = flash_ale[7];
    assign f7_we_n = flash_we_n[7];
    assign f7_re_n = flash_re_n[7];
    assign f7_wp_n = flash_wp_n[7];
    assign f7_ce_n = flash_ce_n[31:28];
    assign flash_dq_in[63:56] = f7_dq;
    assign flash_rb_n[31:28] = f7_rb_n;

    // register bus
    wire        host_valid, host_write, host_done, host_error;
    wire [15:0] host_addr;
    wire [31:0] host_wdata, host_rdata;
    wire        spi_miso_out, spi_miso_oe;

    spi_host_port host (
        .clk         (cpu_clk),
        .rst         (cpu_rst),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso_out),
        .spi_miso_oe (spi_miso_oe),
        .reg_valid   (host_valid),
        .reg_write   (host_write),
        .reg_addr    (host_addr),
        .reg_wdata   (host_wdata),
        .reg_done    (host_done),
        .reg_rdata   (host_rdata),
        .reg_error   (host_error)
    );

    assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

    wire        cpu_valid, cpu_write, cpu_done, cpu_error;
    wire [15:0] cpu_addr;
    wire [31:0] cpu_wdata, cpu_rdata;
    wire        cfg_reload;

    reg_fabric #(
        .VERSION    (VERSION),
        .CAPABILITY (32'h0018_1801),
        .PRIMARY    (PRIMARY)
    ) fabric (
        .clk             (cpu_clk),
        .rst             (cpu_rst),
        .host_valid      (host_valid),
        .host_write      (host_write),
        .host_addr       (host_addr),
        .host_wdata      (host_wdata),
        .host_done       (host_done),
        .host_rdata      (host_rdata),
        .host_error      (host_error),
        .cpu_valid       (cpu_valid),
        .cpu_write       (cpu_write),
        .cpu_addr        (cpu_addr),
        .cpu_wdata       (cpu_wdata),
        .cpu_done        (cpu_done),
        .cpu_rdata       (cpu_rdata),
        .cpu_error       (cpu_error),
        .status          ({2'b00, link_up, 1'b0, tx_locked, core_locked}),
        .soft_reset      (soft_reset),
        .cfg_reload      (cfg_reload),
        .domain_clk      ({ecc_clk, sys_clk, word_clk}),
        .domain_rst      ({ecc_rst, sys_rst, word_rst}),
        .domain_valid    (domain_valid),
        .domain_request  (domain_request),
        .domain_ready    (domain_ready),
        .domain_response (domain_response)
    );

    // control processor
    cpu_subsystem #(.PROGRAM(FIRMWARE)) processor (
        .clk               (cpu_clk),
        .rst               (cpu_rst),
        .reg_valid         (cpu_valid),
        .reg_write         (cpu_write),
        .reg_addr          (cpu_addr),
        .reg_wdata         (cpu_wdata),
        .reg_done          (cpu_done),
        .reg_rdata         (cpu_rdata),
        .reg_error         (cpu_error),
        .cfg_cs_n          (cfg_cs_n),
        .cfg_mosi          (cfg_mosi),
        .cfg_miso          (cfg_miso),
        .trace_valid       (),
        .trace_pc          (),
        .trace_instruction (),
        .trace_trap        (),
        .trace_cause       (),
        .trace_rd          (),
        .trace_rd_value    (),
        .trace_load        (),
        .trace_store       (),
        .trace_address     (),
        .trace_store_data  (),
        .trace_store_mask  ()
    );

    // the reload line is open drain towards PROGRAMN
    assign cfg_reload_n = cfg_reload ? 1'b0 : 1'bz;

    sys_regs system_registers (
        .clk                (sys_clk),
        .rst                (sys_unit_rst[2]),
        .reg_valid          (domain_valid[2]),
        .reg_request        (domain_request[2*49 +: 49]),
        .reg_ready          (domain_ready[2]),
        .reg_response       (domain_response[2*33 +: 33]),
        .slots_free         (slots_free),
        .slots_peak         (slots_peak),
        .ecc_corrected      (ecc_corrected),
        .ecc_uncorrectable  (ecc_uncorrectable),
        .ecc_error_addr     (ecc_error_addr),
        .switch_clear       (switch_clear),
        .file_valid         (file_reg_valid),
        .file_request       (file_reg_request),
        .file_ready         (file_reg_ready),
        .file_response      (file_reg_response),
        .scrub_valid        (scrub_reg_valid),
        .scrub_ready        (scrub_reg_ready),
        .scrub_response     (scrub_reg_response),
        .playback_valid     (playback_reg_valid),
        .playback_ready     (playback_reg_ready),
        .playback_response  (playback_reg_response),
        .channel_busy       (channel_busy),
        .channel_rb         (channel_rb),
        .channel_operations (channel_operations),
        .channel_failures   (channel_failures),
        .channel_timeouts   (channel_timeouts),
        .channel_slow       (channel_slow),
        .channel_capture    (channel_capture)
    );


    wire   unused_cfg   = &{1'b0, ecc_error_double, ecc_hard_rst, fio_rst};

endmodule

`default_nettype wire
