# Synthesis of one mutated module for its equivalence check
set sources [lassign $argv top out_dir threads]
if {$top eq "" || $out_dir eq "" || ![string is integer -strict $threads] || ![llength $sources]} {
    error "usage: gatesyn tools/mutant_synth.tcl TOP OUT_DIR THREADS SOURCES.."
}
file mkdir $out_dir
set_thread_count $threads

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}

# Registers kept one for one
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDFH* SDFL*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
set gates [get_cells -quiet *.u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
