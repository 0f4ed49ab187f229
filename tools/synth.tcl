lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]

# slow corner libraries in the order given, the SRAM last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# Every flop must have a scan twin (SDFH) for the swap after the floorplan, so only DFFHQN is left. Latches, scan
# flops and clock gates come only from the RTL. The narrow xp and x1p cells stay out as in the platform.
set_dont_use {DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

set_thread_count $::env(SYNTH_THREADS)

# registers as written, for the register-by-register checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top acu -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates come from the RTL's wrapper and stay as instantiated.
set_dont_touch [get_cells *.u_icg]

# A late derate 5% above the constraints' leaves room for the scan flops and for what layout loses.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out_dir/stages

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -group_path_count 20 > $out_dir/paths.txt
report_checks -group_path_count 100000 -format end > $out_dir/endpoints.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/acu.v
