# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps, joined by stacked vias two cuts wide that leave most tracks of M3 to M7 free;
# the wide cut pitch keeps V6 and V8 spacing legal
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The offset puts a VDD and a VSS strap over each memory column. At 2.0 the outer column had no VDD strap
# and its VSS pins were cut off from the grid.
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# memories: M5 straps on the M4 supply pins, M8 straps across them up to M9
# The M8 straps over the cell rows come after pdngen (flow/pdn_straps.tcl), since the grid generator drops
# the rail stacks within about 0.5 um of an M8 strap.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid memory -layer M8 -width 1.0 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}

# Four rows of cuts keep each stack's M6 pad under the 0.64 um that M6 allows across its direction. A full
# stack under the 1 um M8 strap leaves a pad 0.97 um tall.
add_pdn_connect -grid memory -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid memory -layers {M8 M9} -cut_pitch {0.114 0.114}
