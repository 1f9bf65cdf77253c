# Asolo-PTB synthesis
# gatesyn tools/synth.tcl; every setting comes from the environment (tools/flow.mk).

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth.tcl: $name is not set" }
  return $::env($name)
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

# read a file list: one path a line, +incdir+ and -I for include folders
proc read_file_list {list_file} {
  set files {}
  set incdirs {}
  set base [file dirname [file normalize $list_file]]
  set handle [open $list_file]
  foreach line [split [read $handle] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
      if {[regexp {^\+incdir\+(.+?)\+?$} $word -> dir]} {
        lappend incdirs {*}[split $dir +]
      } elseif {[regexp {^-I(.+)$} $word -> dir]} {
        lappend incdirs $dir
      } elseif {[file exists $word]} {
        lappend files $word
      } elseif {[file exists [file join $base $word]]} {
        lappend files [file join $base $word]
      } else {
        error "synth.tcl: $list_file names $word, which does not exist"
      }
    }
  }
  close $handle
  return [list $files $incdirs]
}

set_thread_count [setting THREADS]

# libraries: slow corner, SRAM views last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set lefs [setting SYNTH_LEFS]
read_lef -tech [lindex $lefs 0]
read_lef -library [lrange $lefs 1 end]

# keep scan flops for the swap after the floorplan; no pads
set_dont_use [setting SYNTH_DONT_USE]

# keep every register of the text, so the equivalence check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

lassign [read_file_list [setting SYNTH_FILE_LIST]] files incdirs
set options [list -top $top]
foreach dir $incdirs { lappend options -include $dir }
read_rtl {*}$options $files
link_design $top

foreach sdc [setting SYNTH_SDC] { read_sdc -read_dir /opt/signoff $sdc }

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_design_area
report_cell_usage

report_checks -group_path_count 10 -format end
report_checks
report_wns
report_tns

# count cells by unit
# Registers keep the path of their unit. A gate joins the unit of the first register, in name order,
# whose fan-in cone holds it; gates that feed only ports stay with the top.
set handle [open [setting SYNTH_CELL_AREAS]]
set cell_area [dict create]
foreach {cell area} [read $handle] { dict set cell_area $cell $area }
close $handle

proc unit_of {name} {
  if {[regexp {^g_lane\[?\d+\]?\.(\w+)} $name -> inner]} { return "g_lane.$inner" }
  if {[regexp {^(g_lane)\[?\d+\]?\.} $name -> inner]} { return $inner }
  if {[regexp {^(u_\w+)\.} $name -> inner]} { return $inner }
  return top
}

set handle [open $out_dir/synth.v]
set text [read $handle]
close $handle
set output_pins {X Y Q Q_N GCLK L_HI L_LO A_DOUT B_DOUT}
set driver [dict create]
set inputs [dict create]
set master [dict create]
foreach {- cell name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  if {![dict exists $cell_area $cell] && ![string match RM_* $cell]} continue
  set name [string trimleft $name \\]
  dict set master $name $cell
  dict set inputs $name {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [string trim $net]
    if {$net eq ""} continue
    if {$pin in $output_pins} {
      foreach bit [split [string trim $net "{} "] ,] { dict set driver [string trim $bit] $name }
    } else {
      foreach bit [split [string trim $net "{} "] ,] { dict lappend inputs $name [string trim $bit] }
    }
  }
}

proc is_sequential {cell} { expr {[string match RM_* $cell] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} $cell]} }

set unit [dict create]
foreach name [lsort [dict keys $master]] {
  if {[is_sequential [dict get $master $name]]} { dict set unit $name [unit_of $name] }
}
foreach name [lsort [dict keys $unit]] {
  set owner [dict get $unit $name]
  set queue [dict get $inputs $name]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![dict exists $driver $net]} continue
    set source [dict get $driver $net]
    if {[dict exists $unit $source]} continue
    dict set unit $source $owner
    lappend queue {*}[dict get $inputs $source]
  }
}

set counts [dict create]
set areas [dict create]
dict for {name cell} $master {
  if {[string match RM_* $cell]} continue
  set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top"}]
  dict incr counts $owner
  if {![dict exists $areas $owner]} { dict set areas $owner 0.0 }
  dict set areas $owner [expr {[dict get $areas $owner] + [dict get $cell_area $cell]}]
}

set handle [open [setting SYNTH_CELL_COUNT] w]
puts $handle [format "%-24s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach owner [lsort [dict keys $counts]] {
  puts $handle [format "%-24s %8d %12.1f" $owner [dict get $counts $owner] [dict get $areas $owner]]
  incr total [dict get $counts $owner]
  set total_area [expr {$total_area + [dict get $areas $owner]}]
}
puts $handle [format "%-24s %8d %12.1f" total $total $total_area]
close $handle
puts "cell count by unit in [setting SYNTH_CELL_COUNT]"
