# Asolo-PTB 150 MHz grade, functional mode

# The grade's core clock; every other constraint is the four-lane block's.
set core_period 6.6667
source [file join [file dirname [info script]] func.sdc]
