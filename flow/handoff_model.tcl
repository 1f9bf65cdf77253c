# Asolo-PTB timing model of one corner
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set design [setting HANDOFF_DESIGN]
set handoff [file join $results handoff]

# One corner a session: with several loaded, a model takes the slow corner's delays.
set corner [setting HANDOFF_CORNER]
set spef [file join $handoff ${design}_$corner.spef]
if {![file exists $spef]} { error "handoff: $spef is missing, so the model would have no wires" }
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty $lib }
read_def [file join $results final.def]

# Leave the ports' drivers out, so the chip's own drivers are not counted twice.
set ::port_drivers_outside 1
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
read_spef $spef
puts "handoff: model at $corner on $spef"

# derates of the constraints, as the timer holds them
set scratch [file join $handoff model_$corner.sdc]
write_sdc $scratch
set handle [open $scratch]
set lines [split [read $handle] \n]
close $handle
file delete $scratch
set derates {}
foreach line $lines {
  if {![string match "set_timing_derate *" $line]} continue
  if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} [string trim $line] -> side factor]} {
    error "handoff: '$line' derates only some delays, which one factor on a whole arc can't follow"
  }
  dict set derates $side $factor
}
if {[dict size $derates] != 2} { error "handoff: the constraints give no early and late derate" }

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does. The layout
# tool times them as switching together unless its hook says otherwise, and the model then asked
# 28.6 ps more hold on tbl_ready than flat timing (run record 27).
layout_hook timing_model

set path [file join $handoff ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $path

# Derate the clock-to-output arcs, which the model writer leaves without them while it derates the
# setup and hold arcs. The constraints scale every cell and wire alike, so one factor on the whole
# arc is what flat timing gives. The clock tree path groups keep the tree's own insertion.
set handle [open $path]
set text [read $handle]
close $handle
if {[string first "Early times stand in the groups with an sdf_cond." $text] < 0} {
  error "handoff: [file tail $path] does not say which groups hold early times"
}
set out {}
set depth 0
set timing_depth -1
set table 0
set values 0
set groups {early 0 late 0}
foreach line [split $text \n] {
  set trimmed [string trim $line]
  if {$timing_depth < 0 && [regexp {^timing\s*\(\s*\)\s*\{} $trimmed]} {
    set timing_depth $depth
    set type ""
    set side late
  } elseif {$timing_depth >= 0} {
    if {[regexp {^timing_type\s*:\s*(\w+)} $trimmed -> type]} {
    } elseif {[regexp {^sdf_cond\s*:} $trimmed]} {
      set side early
    } elseif {[regexp {^cell_(rise|fall)\s*\(} $trimmed]} {
      if {$type eq ""} { error "handoff: a delay table comes before its timing type in [file tail $path]" }
      if {$type eq "rising_edge"} {
        set table 1
        dict incr groups $side
      }
    } elseif {$table && [string match "values(*" $trimmed]} {
      set values 1
    }
  }
  if {$values} {
    set factor [dict get $derates $side]
    set scaled [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line {[format %.6g [expr {\0 * $factor}]]}]
    set line [subst -novariables -nobackslashes $scaled]
    if {[string first ")" $trimmed] >= 0} { set values 0 }
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$table && $depth <= $timing_depth + 1} { set table 0 }
  if {$timing_depth >= 0 && $depth <= $timing_depth} { set timing_depth -1 }
  lappend out $line
}
if {[dict get $groups early] == 0 || [dict get $groups late] == 0} {
  error "handoff: [file tail $path] has no early or no late clock-to-output tables"
}
set handle [open $path w]
puts -nonewline $handle [join $out \n]
close $handle
puts [format "handoff: wrote %s, clock to output derated by %s late in %d tables and %s early in %d" \
  [file tail $path] [dict get $derates late] [dict get $groups late] [dict get $derates early] [dict get $groups early]]
