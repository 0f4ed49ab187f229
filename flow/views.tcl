# ODB, SPEF, SDC, MODE, CORNERS and OUT in the environment; one corner writes the mode's Liberty, two corners
# write the mode's constraints as the final netlist is timed, under SDC_NAME
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corners $::env(CORNERS)
define_corners {*}$corners

foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach threshold {RVT LVT SLVT} {
    foreach library [list AO_${threshold}_${process}_nldm_211120.lib.gz INVBUF_${threshold}_${process}_nldm_220122.lib.gz \
        OA_${threshold}_${process}_nldm_211120.lib.gz SIMPLE_${threshold}_${process}_nldm_211120.lib.gz \
        SEQ_${threshold}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# constraints with the port budgets resolved against this tree
if {[llength $corners] > 1} {
  write_sdc -no_timestamp $::env(OUT)/$::env(SDC_NAME)

  # Both modes hold scan_en, so sign-off never times it. Freed here, it is timed as the core input that the
  # constraints make it. Its paths to hclk's registers cross between unrelated clocks and are left out.
  unset_case_analysis [get_ports scan_en]
  report_checks -from [get_ports scan_en] -to [get_clocks clk_core] -path_delay max -scenes slow -format end
  report_checks -from [get_ports scan_en] -to [get_clocks clk_core] -path_delay min -scenes fast -format end
  exit
}

# The model carries the tree's own latency; the source latency belongs to the level above.
set_clock_latency -source 0 [all_clocks]

# One corner is loaded in each session, so that no arc of this view takes another corner's delays.
set name acu_${mode}_[string tolower [dict get {slow SS fast FF} $corners]]
write_timing_model -library_name $name $::env(OUT)/$name.lib
