# Asolo-PTB scan shift and capture mode

# clocks
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

source [file join [file dirname [info script]] common.sdc]

# Bypass the reset synchronizers, so the resets are timed from their ports. scan_en stays free,
# so both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# core clock ports and chains 0 to 6
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n rec_valid rec_first rec_last rec_data[*] tbl_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rec_ready tbl_valid tbl_kind[*] tbl_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 8.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 8.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# scan_en reaches both domains
set_input_delay {*}$outside -max 8.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# register clock ports and chain 7
set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$outside -max 8.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 8.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs
set_input_delay {*}$outside -max 8.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]

# The clocks stay asynchronous in test, and the register handshake crosses through synchronizers
# as in functional mode. Bound each direction to one shift period and drop the hold check.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
