# Netlist of a layout database for simulation
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(SCAN_DATABASE)

# write it without supply pins
write_verilog $::env(SCAN_NETLIST)
puts "netlist: wrote $::env(SCAN_NETLIST) from $::env(SCAN_DATABASE)"
