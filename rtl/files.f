rtl/pi_crc_pkg.sv
rtl/pi_acc_pkg.sv
rtl/pi_clock_gate.sv
rtl/pi_sync.sv
rtl/pi_reset_sync.sv
rtl/pi_ready_reg.sv
rtl/pi_sram_256x64.sv
rtl/pi_sram_256x32.sv
rtl/pi_sram_256x34.sv
rtl/pi_regfile_64x64.sv
rtl/pi_ingress_host.sv
rtl/pi_ingress_core.sv
rtl/pi_ingress.sv
rtl/pi_tag_state.sv
rtl/pi_tag_map.sv
rtl/pi_crc_granule_matrix.sv
rtl/pi_crc_granule.sv
rtl/pi_crc_step_matrix.sv
rtl/pi_crc_shift_stage.sv
rtl/pi_crc_lanes.sv
rtl/pi_acc_bank.sv
rtl/pi_acc_check.sv
rtl/pi_acc_queue.sv
rtl/pi_acc_scheduler.sv
rtl/pi_acc_unpack.sv
rtl/pi_acc_verdict.sv
rtl/pi_accumulator.sv
rtl/pi_trk_ahead.sv
rtl/pi_trk_command_port.sv
rtl/pi_trk_context.sv
rtl/pi_trk_counters.sv
rtl/pi_trk_decoder.sv
rtl/pi_trk_pick.sv
rtl/pi_trk_predecode.sv
rtl/pi_trk_ring.sv
rtl/pi_trk_slot.sv
rtl/pi_trk_status.sv
rtl/pi_trk_walk.sv
rtl/pi_tracker.sv
rtl/pi_verdict_monitor.sv
rtl/braeburn_pi.sv
