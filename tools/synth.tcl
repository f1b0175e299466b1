lassign $argv top out_dir sdc file_list
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, memory last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Scan flops are swapped in at layout, so every register must map to a flop that has a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_256x32.lef]
source $platform/setRC.tcl

# Registers keep their names and stay even where constant or equal, for the equivalence and rtl checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

set_reset_inputs {*}$::env(SYNTH_RESETS)

set files [split [string trim [read [open $file_list]]] "\n"]
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist $out_dir/$top.v
report_results
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 -group_path_count 10 -digits 1 > $out_dir/paths.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
report_wns -digits 1
report_tns -digits 1
