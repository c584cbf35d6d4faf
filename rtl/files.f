rtl/channel/onfi_channel.v
rtl/channel/onfi_datapath.v
rtl/channel/onfi_pins.v
rtl/common/dcfifo.v
rtl/common/fifo_reset_side.v
rtl/common/handshake_cdc.v
rtl/common/register_slice.v
rtl/common/reset_sync.v
rtl/common/soft_reset_sync.v
rtl/common/sync_bit.v
rtl/common/sync_bus.v
rtl/common/sync_pulse.v
rtl/cpu/cfg_spi_master.v
rtl/cpu/cpu_core.v
rtl/cpu/cpu_data_memory.v
rtl/cpu/cpu_program_memory.v
rtl/cpu/cpu_subsystem.v
rtl/ctrl/port_regs.v
rtl/ctrl/reg_arbiter.v
rtl/ctrl/reg_fabric.v
rtl/ctrl/spi_host_port.v
rtl/ctrl/sys_regs.v
rtl/dlink/data_link.v
rtl/dlink/dlink_control_crc.v
rtl/dlink/dlink_rx.v
rtl/dlink/dlink_tx.v
rtl/dlink/dlink_vc_buffers.v
rtl/ecc/bch_encoder.v
rtl/ecc/decoder_core.v
rtl/ecc/decoder_key_equation.v
rtl/ecc/decoder_pages.v
rtl/ecc/decoder_search.v
rtl/ecc/decoder_syndromes.v
rtl/ecc/gf14_multiplier.v
rtl/ecc/sector_decoder.v
rtl/ecc/sector_decoders.v
rtl/file/file_engine.v
rtl/file/file_queue.v
rtl/file/scrub_engine.v
rtl/lane/decode_8b10b.v
rtl/lane/decode_8b10b_classify.v
rtl/lane/decode_8b10b_resolve.v
rtl/lane/encode_8b10b.v
rtl/lane/lane_deskew.v
rtl/lane/lane_port.v
rtl/lane/lane_rx.v
rtl/lane/lane_rx_core.v
rtl/lane/lane_train.v
rtl/lane/lane_tx.v
rtl/playback/playback_engine.v
rtl/playback/playback_sender.v
rtl/switch/page_switch.v
rtl/switch/switch_alloc.v
rtl/switch/switch_bank.v
rtl/switch/switch_client_group.v
rtl/switch/switch_link_port.v
rtl/switch/switch_ram.v
rtl/switch/switch_rotator.v
rtl/top/clock_gen.v
rtl/top/recorder_top.v
rtl/top/reset_gen.v
