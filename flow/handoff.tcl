# Asolo-PTB hand-off views
source [file join [file dirname [info script]] settings.tcl]
set design [setting HANDOFF_DESIGN]

# One mode a session, since constraints add up across read_sdc calls.
set mode [setting HANDOFF_MODE]
set sdc [dict get [list func [setting SDC_FILE] shift [setting SHIFT_SDC_FILE]] $mode]
# The DEF names each stepping's own top, which the database can't.
read_views
read_def [file join $results final.def]
set ::clock_tree_built 1
read_sdc $sdc
set handoff [file join $results handoff]
file mkdir $handoff

# constraints as the timer reads them on the built tree
write_sdc -digits 4 [file join $handoff ${design}_$mode.sdc]
puts "handoff: wrote ${design}_$mode.sdc"
if {$mode eq "func"} {
  # abstract with the pins on their layers and every used layer blocked over the die
  write_abstract_lef -bloat_occupied_layers [file join $handoff $design.lef]
  puts "handoff: wrote $design.lef"

  # netlist without the fill cells, which carry no function
  write_verilog -remove_cells $fill_cells [file join $handoff $design.v]
  puts "handoff: wrote $design.v"
}
