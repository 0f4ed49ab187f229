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

# The port budgets count from the registers' mean clock arrival, which the Liberty view does not carry, so it is
# written beside the view: the register nearest the mean with its early and late arrival, as the constraints
# refer the budgets to it, and the register of each port's worst path.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "views: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock $early $late]
}

set table [open $::env(OUT)/${name}_clocks.txt w]
puts $table "# written by flow/views.tcl with $name.lib, in ps from the macro's clock pin"
foreach clock {clk_core hclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  lassign [clock_arrival $reference] reference_clock early late
  puts $table [format "clock %s mean %.2f reference %s early %.2f late %.2f" $clock [mean_clock_arrival $clock] \
    [get_full_name $reference] $early $late]
}
foreach port [lsort -dictionary -index 0 [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {list [get_full_name $port] $port}]] {
  lassign $port name port
  set input [expr {[get_property $port direction] eq "input"}]
  set paths [expr {$input ? [find_timing_paths -from $port -path_delay max] : [find_timing_paths -to $port -path_delay max]}]
  set register {}
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set cell [get_cells -of_objects [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]]
    set register [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  }
  if {[llength $register] != 1} {
    puts $table "port $name none"
    continue
  }
  lassign [clock_arrival $register] clock early late
  puts $table [format "port %s %s %s %.2f" $name $clock [get_full_name $register] [expr {($early + $late) / 2}]]
}
close $table
