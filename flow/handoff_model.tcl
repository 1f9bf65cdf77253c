# Asolo-PTB timing model of one corner
source [file join [file dirname [info script]] settings.tcl]
set design [setting HANDOFF_DESIGN]

# One corner a session: with several loaded, a model takes the slow corner's delays.
set corner [setting HANDOFF_CORNER]
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty $lib }
read_def [file join $results final.def]

# Leave the ports' drivers out, so the chip's own drivers are not counted twice.
set ::port_drivers_outside 1
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
read_spef [file join $results [expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]]

set handoff [file join $results handoff]
file mkdir $handoff
write_timing_model -library_name ${design}_$corner [file join $handoff ${design}_$corner.lib]
puts "handoff: wrote ${design}_$corner.lib"
