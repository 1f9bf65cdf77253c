# Asolo-PTB detailed placement
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# place capture registers back beside their macro pins
source [file join [file dirname [info script]] read_clocks.tcl]
if {$capture_reach ne ""} { place_capture_registers $capture_reach }

# Legalize first, so that the copies and trees below group the cells where they will stay. Global
# placement leaves some registers over the SRAMs and in the gap between the tile rows, and
# legalizing them after the trees had put them on either side of a macro, with their tree nets.
detailed_placement

# put a copy of each clock gate beside each small group of its registers, ahead of the trees that
# reach the gates' enables and test enables
source [file join [file dirname [info script]] clock_gates.tcl]
split_clock_gates $clock_tree_cluster $clock_gate_buffers $clock_gate_span $clock_gate_buffer

# distribute the core reset
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_tree $reset_register

# distribute the scan enable
source [file join [file dirname [info script]] scan_enable_tree.tcl]
build_scan_enable_tree scan_en

# Buffer the ports, which sign-off wants apart from the logic. The buffers match the ports' given
# driver, because the smallest ones could not drive the wires from the east edge.
buffer_ports -buffer_cell $port_buffer

# Keep each port's buffer from later repairs. On the six-lane layout setup repair took the buffer
# of rst_reg_n into its own rebuffering and the tree's repair then removed it, which left the port
# on its synchronizer's pins.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $port_buffer} continue
    [$iterm getInst] setDoNotTouch 1
    incr kept
  }
}
puts "placement: $kept port buffers kept from repair"

# Keep a lone buffer that an earlier repair put on a port, where the level asks. On the six-lane
# layout for the held set-up writes, global placement's repair had buffered rst_reg_n already, so
# buffer_ports added none, and the tree's repair removed that buffer.
if {$keep_lone_port_buffers} {
  set lone 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {[$inst isDoNotTouch] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match scan_enable_tree* [$inst getName]]} continue
    $inst setDoNotTouch 1
    puts "placement: [$inst getName] on [$bterm getName] kept from repair"
    incr lone
  }
  puts "placement: $lone lone port buffers kept from repair"
}

# repair slew, load and fanout on the stitched netlist, then setup, then legalize
estimate_parasitics -placement
limit_data_transition
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_worst_slack -max
save_stage 6_detail_place
