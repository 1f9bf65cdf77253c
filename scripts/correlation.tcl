# Asolo-PTB flow timing against sign-off's
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "correlation: $name is not set" }
  return $::env($name)
}
proc fail {message} {
  puts "correlation: FAIL $message"
  exit 1
}

set layout [setting CORRELATION_LAYOUT]
set mode [setting CORRELATION_MODE]
set corner [setting CORRELATION_CORNER]
set spef [setting CORRELATION_SPEF]
set report [setting CORRELATION_REPORT]
set endpoint_count [setting CORRELATION_ENDPOINTS]
set sdc [dict get [list func [setting SDC_FILE] shift [setting SHIFT_SDC_FILE]] $mode]

# Check that sign-off timed this layout. A whole run records the checksum of its DEF, which is
# compared with this layout's. A run with --only records none, so the DEF that its export step read
# is compared by name and date.
set signoff [setting CORRELATION_SIGNOFF]
set def [file rootname $layout].def
set export [file join $signoff layout export.tcl]
if {![file exists $export] || ![file exists [file join $signoff report.json]]} { fail "no finished sign-off run in $signoff" }
set handle [open [file join $signoff report.json]]
set recorded [regexp {"[^"]*final\.def": "([0-9a-f]{64})"} [read $handle] - signed_digest]
close $handle
if {$recorded} {
  set digest [lindex [exec sha256sum $def] 0]
  if {$digest ne $signed_digest} { fail "sign-off's run in $signoff timed another DEF than $def" }
} else {
  set handle [open $export]
  set found [regexp -line {^set ::so::def "(.*)"$} [read $handle] - read_def]
  close $handle
  if {!$found} { fail "$export names no DEF" }
  if {[file normalize $read_def] ne [file normalize $def]} { fail "sign-off's run in $signoff read $read_def, not $def" }
  if {[file mtime $def] > [file mtime [file join $signoff report.json]]} { fail "$def is newer than sign-off's run in $signoff" }
}

# find sign-off's figures of this mode and corner
set folders [glob -nocomplain -type d [file join $signoff timing $mode ${corner}_*]]
if {[llength $folders] != 1} { fail "[llength $folders] sign-off timing folders for $mode at $corner in $signoff" }
set facts [file join [lindex $folders 0] sta.tsv]
if {![file exists $facts]} { fail "no $facts" }
set worst [dict create]
set ends {max {} min {}}
set handle [open $facts]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    worst {
      lassign $fields - side slack
      if {$side ni {max min} || ![string is double -strict $slack]} { fail "unread line in $facts: $line" }
      dict set worst $side $slack
    }
    slack {
      lassign $fields - side role port slack pin
      if {$side ni {max min} || ![string is double -strict $slack] || $pin eq ""} { fail "unread line in $facts: $line" }
      dict lappend ends $side [list $pin $slack $port $role]
    }
  }
}
close $handle
foreach side {max min} {
  if {![dict exists $worst $side]} { fail "$facts gives no worst $side slack" }
  if {[llength [dict get $ends $side]] < $endpoint_count} { fail "$facts gives [llength [dict get $ends $side]] $side endpoints, fewer than $endpoint_count" }
}
puts "correlation: $mode at $corner, sign-off's figures from $facts"

# Load the flow's layout and its extraction of this corner, and then the constraints, as sign-off
# reads them. The constraints refer the port budgets to the register nearest the mean clock arrival,
# which they find when they are read, so with the parasitics read first both sides pick it alike.
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] { read_lef $lef }
foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty $lib }
if {![file exists $layout]} { fail "no layout $layout" }
if {![file exists $spef]} { fail "no extraction $spef" }
read_db $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "correlation: flow's layout $layout with $spef"

# worst slack and the sign-off's worst endpoints, each side
set handle [open $report w]
foreach side {max min} check {setup hold} {
  set flow [worst_slack -$side]
  set line [format "worst\t%s\t%.6f\t%.6f" $check $flow [dict get $worst $side]]
  puts $handle $line
  puts [format "correlation: %s %s %s worst %s flow %+.4f ns, sign-off %+.4f ns" $mode $corner $check $side $flow [dict get $worst $side]]
  set worst_ends [lrange [lsort -real -index 1 [dict get $ends $side]] 0 [expr {$endpoint_count - 1}]]
  foreach end $worst_ends {
    lassign $end pin signoff_slack port role
    set object [expr {$port ? [get_ports -quiet $pin] : [get_pins -quiet $pin]}]
    if {$object eq ""} { fail "the flow's layout has no endpoint $pin" }
    set flow [get_property $object slack_$side]
    if {![string is double -strict $flow] || abs($flow) > 1e6} { fail "the flow times no $side path to $pin" }
    puts $handle [format "endpoint\t%s\t%s\t%s\t%.6f\t%.6f" $check $pin $role $flow $signoff_slack]
  }
  puts [format "correlation: %s %s %s %d endpoints read" $mode $corner $check [llength $worst_ends]]
}
close $handle
