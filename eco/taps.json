{
  "constants": {"scan_en": 0},
  "signals": [
    {"name": "reset", "near": "u_regs.overrun_seen",
     "inputs": {"rst": "u_reset.rst"},
     "function": "rst"},
    {"name": "scaler_valid_n",
     "inputs": {"valid": "u_core.u_scaler.rounded_valid"},
     "function": "not valid"},
    {"name": "fits_i",
     "inputs": {"rounded": "u_core.u_scaler.rounded_i[19:0]", "shift": "u_core.u_sequencer.shift[3:0]"},
     "function": "bits(sext(rounded, 20) >> shift, 19, 15) in (0, 31)"},
    {"name": "fits_q",
     "inputs": {"rounded": "u_core.u_scaler.rounded_q[19:0]", "shift": "u_core.u_sequencer.shift[3:0]"},
     "function": "bits(sext(rounded, 20) >> shift, 19, 15) in (0, 31)"},
    {"name": "write_status_n",
     "inputs": {"word_valid": "u_cfg.u_in_stage.out_valid", "first": "u_cfg.u_in_stage.out_data[32]",
                "phase": "u_cfg.u_reply.phase[2:0]", "forward": "u_cfg.packet_forward",
                "center_valid": "u_cfg.center_valid", "center_ready": "u_cfg.u_out_stage.in_ready",
                "remaining": "u_cfg.remaining[7:0]", "consume": "u_cfg.packet_consume",
                "register_write": "u_cfg.packet_register_write", "address": "u_cfg.address[15:0]"},
     "function": "not (word_valid and phase == 0 and (not forward or not center_valid or center_ready) and not first and remaining != 0 and consume and register_write and address == 4)"},
    {"name": "write_data_11_n", "near": "u_regs.overrun_seen",
     "inputs": {"data": "u_cfg.u_in_stage.out_data[11]"},
     "function": "not data"},
    {"name": "read_status_n",
     "inputs": {"address": "u_cfg.u_reply.address[15:0]"},
     "function": "address != 4"},
    {"name": "read_id_n",
     "inputs": {"address": "u_cfg.u_reply.address[15:0]"},
     "function": "address != 0"},
    {"name": "training", "near": "u_cfg.u_reply.data[16]",
     "inputs": {"training": "u_cfg.u_reply.training"},
     "function": "training"},
    {"name": "training_n", "near": "u_cfg.u_reply.data[11]",
     "inputs": {"training": "u_cfg.u_reply.training"},
     "function": "not training"},
    {"name": "read_data_11_next_n",
     "inputs": {"training": "u_cfg.u_reply.training", "address": "u_cfg.u_reply.address[15:0]",
                "response": "u_core.u_training.train_rd_resp_data[11]",
                "drop_count": "u_regs.drop_count[11]", "overrun_count": "u_regs.overrun_count[11]"},
     "function": "not (response if training else (address == 5 and drop_count) or (address == 6 and overrun_count))"},
    {"name": "read_data_16_next",
     "inputs": {"training": "u_cfg.u_reply.training", "response": "u_core.u_training.train_rd_resp_data[16]"},
     "function": "training and response"}
  ]
}
