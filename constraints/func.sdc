# Asolo-PTB functional mode

# clocks
# A speed grade sets core_period before it reads this file.
if {![info exists core_period]} { set core_period 7.2727 }
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

source [file join [file dirname [info script]] common.sdc]

# Hold scan shift off and the reset synchronizers in use, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# record input and table output
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rec_valid rec_first rec_last rec_data[*] tbl_ready}]
set core_outputs [get_ports {rec_ready tbl_valid tbl_kind[*] tbl_data[*]}]
set_input_delay {*}$outside -max 3.3 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.3 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# register port
set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 8.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 8.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# scan ports, which carry the chains' ends in functional mode too
set outside [at_mean_arrival clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 3.3 $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 3.3 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both resets are asserted asynchronously and released through reset synchronizers. Each port is
# referred to the clock of its own domain and bounded to one core period, because it also reaches the
# other domain's synchronizer. The synchronizers take the hold side, so no hold check is kept.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# The register handshake crosses between asynchronous clocks through synchronizers, and its data is
# held by the protocol until the far side samples it. The read data and the acknowledge are bounded
# to one core period, well inside the two reg_clk periods that the acknowledge's synchronizer takes.
# The request and the reset reach only synchronizers, which get one reg_clk period. Hold checks are
# dropped, because they have no meaning between unrelated edges.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks reg_clk] -to [get_clocks clk]

# The request's fields are captured at the third clk edge after reg_req reaches its first
# synchronizer flop, which can come two core periods after reg_req arrives. The fields are stable
# from the reg_clk edge that raises reg_req, but may reach the pins up to the 8 ns input delay after
# it, while reg_req may come at once. The bound therefore counts from that edge, takes the request's
# shortest path as zero, and leaves the clk skew limit and the setup uncertainty for the two flops.
set request_fields [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay -ignore_clock_latency [expr {2.0 * $core_period - 0.6 - 0.22}] -from $request_fields -to [get_clocks clk]

# Bound reg_req by its port as well, with the crossing's 20 ns, so that the request and its fields
# are the same asynchronous source, as the capture's qualifier needs.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports reg_req] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
