# Asolo-PTB hand-off views
source [file join [file dirname [info script]] settings.tcl]
set design [setting HANDOFF_DESIGN]
set handoff [file join $results handoff]

# One mode and one corner a session, as sign-off times them. The constraints refer the port delays
# to the register whose clock arrives nearest the mean, which is a different register at each
# corner. On release 1.0 the best single register sat 5.1 ps off the mean at the slow corner, and a
# session with several corners writes driving cells that name the slow library.
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set sdc [dict get [list func [setting SDC_FILE] shift [setting SHIFT_SDC_FILE]] $mode]
set spef [file join $handoff ${design}_$corner.spef]
if {![file exists $spef]} { error "handoff: $spef is missing, so the port references can't be found" }

# this corner's views and the delivered parasitics
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty $lib }
# The DEF names each stepping's own top, which the database can't.
read_def [file join $results final.def]
read_spef $spef
puts "handoff: $mode at $corner on $spef"
set ::clock_tree_built 1
read_sdc $sdc

# constraints as the timer reads them on the built tree and the delivered parasitics
set path [file join $handoff ${design}_${mode}_$corner.sdc]
write_sdc -digits 4 $path
puts "handoff: wrote [file tail $path]"

# port references against the mean clock arrival
set handle [open $path]
set references {}
foreach {words name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
  lappend references $name
}
close $handle
foreach clock {clk reg_clk} {
  set found 0
  foreach name [lsort -unique $references] {
    set pin [get_pins $name]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r +(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} continue
    set offset [expr {(($early + $late) / 2 - [mean_clock_arrival $clock]) * 1000}]
    puts [format "handoff: %s ports refer to %s, %+.1f ps from the mean" $clock [get_full_name $pin] $offset]
    incr found
  }
  if {$found != 1} { error "handoff: $found port references on $clock in [file tail $path], not one" }
}

if {$mode eq "func" && $corner eq "typ"} {
  # abstract with the pins on their layers and every used layer blocked over the die
  write_abstract_lef -bloat_occupied_layers [file join $handoff $design.lef]
  puts "handoff: wrote $design.lef"

  # netlist without the fill cells, which carry no function
  write_verilog -remove_cells $fill_cells [file join $handoff $design.v]
  puts "handoff: wrote $design.v"
}
