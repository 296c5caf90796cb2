# Source files of splitter_top, packages first
rtl/common/splitter_pkg.sv
rtl/common/crc_pkg.sv
rtl/ctl/host_pkg.sv
rtl/rs/rs_gf_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/common/bus_slice.sv
rtl/common/event_counter.sv
rtl/common/ram_check.sv
rtl/top/clock_gen.sv
rtl/top/rx_io.sv
rtl/top/tx_io.sv
rtl/rx/lane_rx.sv
rtl/rx/deframer.sv
rtl/rx/rx_regs.sv
rtl/rs/rs_syndrome.sv
rtl/rs/rs_ribm.sv
rtl/rs/rs_chien.sv
rtl/rs/rs_ram.sv
rtl/rs/rs_decoder.sv
rtl/merge/deskew_lane.sv
rtl/merge/chunk_extractor.sv
rtl/merge/link_monitor.sv
rtl/merge/dec_counter.sv
rtl/merge/dec_regs.sv
rtl/merge/merge_extract.sv
rtl/queue/chunk_queue.sv
rtl/diag/playback_switch.sv
rtl/diag/playback.sv
rtl/diag/capture.sv
rtl/diag/rate_meter.sv
rtl/diag/histogram.sv
rtl/diag/diag_regs.sv
rtl/diag/diagnostics.sv
rtl/tx/timing_gen.sv
rtl/tx/packetizer.sv
rtl/tx/tx_regs.sv
rtl/ctl/clock_toggle.sv
rtl/ctl/event_toggle.sv
rtl/ctl/spi_slave.sv
rtl/ctl/register_bus.sv
rtl/ctl/bus_bridge.sv
rtl/ctl/bus_bridge_target.sv
rtl/ctl/supervisor.sv
rtl/ctl/host_port.sv
rtl/top/splitter_top.sv
