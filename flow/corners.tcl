# Asolo-PTB timing corners

set corners {slow typ fast}

# read the technology, cells, macros and the timing views of every corner
proc read_corner_views {} {
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting MACRO_LEFS] { read_lef $lef }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [setting [string toupper $corner]_LIB_FILES] { read_liberty -corner $corner $lib }
  }
}

# load a stage database with every corner
proc load_corner_stage {name} {
  global results
  read_corner_views
  read_db [file join $results $name.odb]
  read_sdc [setting SDC_FILE]
  source [file join [setting PLATFORM_DIR] setRC.tcl]
}

# Run a tool hook by name if the tool set gives one.
proc layout_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} return
  if {[info procs hook_$name] eq ""} { uplevel #0 [list source $::env(LAYOUT_HOOKS)] }
  if {[info procs hook_$name] ne ""} { hook_$name }
}
