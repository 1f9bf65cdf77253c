rtl/ptb_sync.sv
rtl/ptb_reset_sync.sv
rtl/ptb_clock_gate.sv
rtl/ptb_sram_1p_256x64.sv
rtl/ptb_sram_2p_256x32.sv
rtl/ptb_record_in.sv
rtl/ptb_lane.sv
rtl/ptb_rob.sv
rtl/ptb_commit.sv
rtl/ptb_filter.sv
rtl/ptb_table_writer.sv
rtl/ptb_descriptor.sv
rtl/ptb_reg_port.sv
rtl/asolo_ptb_150.sv
