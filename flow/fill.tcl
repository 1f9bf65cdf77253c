# Asolo-PTB fill
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 11_shift_eco

# Plain fill only: decap cells break the Metal1 spacing rule M1.b on this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 12_fill
