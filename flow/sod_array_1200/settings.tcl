# sod_array settings of the 1.2 GHz grade
# The grade keeps the released die, regions, pins, grid and scan chains, and runs the released
# stage scripts. Only the settings below differ.
source [file join [file dirname [file dirname [file normalize [info script]]]] sod_array settings.tcl]
