# Asolo-PTB scan flop swap
source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net from its port
set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# swap each flop for its scan twin, keeping name, nets and status
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_*df* $master_name] && ![string match sg13g2_sdf* $master_name]} { incr kept }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  # Loop the flop's own output into its scan input until the chains are stitched.
  if {![dict exists $nets Q]} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    dict set nets Q $net
  }
  dict set nets SCD [dict get $nets Q]
  dict set nets SCE $scan_en_net

  set new [odb::dbInst_create $block $twin "${name}_scan_twin"]
  odb::dbInst_destroy $inst
  $new rename $name
  dict for {pin net} $nets { [$new findITerm $pin] connect $net }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept flops without a twin"
if {$kept} { error "scan swap: $kept flops have no scan twin" }

save_stage 2_scan_swap
