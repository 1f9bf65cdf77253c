# Asolo-PTB constraint check on the stitched netlist
source [file join [file dirname [info script]] settings.tcl]

set sdc [setting CHECK_SDC]
set mode [file rootname [file tail $sdc]]
read_views
read_db [file join $results 5_scan_stitch.odb]
puts "check: $mode: reading $sdc"
read_sdc $sdc
set_wire_estimates
estimate_parasitics -placement

# no unconstrained endpoint, no missing delay, no unclocked register, no loop cut by the timer
set report [file join $reports constraints.$mode.rpt]
check_setup -verbose > $report
set handle [open $report]
set lines [lmap line [split [read $handle] \n] { expr {[string trim $line] eq "" ? [continue] : $line} }]
close $handle
if {[llength $lines]} {
  puts "check: $mode: check_setup reports [llength $lines] lines, first: [lindex $lines 0]"
  exit 1
}
puts "check: $mode: check_setup is clean"
