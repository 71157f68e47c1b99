rtl/guahayona_pkg.sv
rtl/ce_clock_gate.sv
rtl/ce_sram.sv
rtl/ce_reset_pipe.sv
rtl/ce_skid.sv
rtl/ce_sample_in.sv
rtl/ce_training.sv
rtl/ce_feed.sv
rtl/ce_sequencer.sv
rtl/ce_cmd_dist.sv
rtl/ce_lane.sv
rtl/ce_lane_group.sv
rtl/ce_lane_array.sv
rtl/ce_scaler.sv
rtl/ce_tap_store.sv
rtl/ce_drain.sv
rtl/ce_core.sv
rtl/ce_reply.sv
rtl/ce_cfg_chain.sv
rtl/ce_regs.sv
rtl/ce_res_chain.sv
rtl/guahayona_ce.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/guahayona_ce_tb_pkg.sv
tb/guahayona_ce_tb.sv
