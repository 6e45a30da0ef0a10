# sod_tile settings of the 1.2 GHz grade
# The grade keeps the released outline, regions, pins, grid and scan chains, and runs the
# released stage scripts. Only the settings below differ.
source [file join [file dirname [file dirname [file normalize [info script]]]] sod_tile settings.tcl]
