# From the clock tree on, the repair takes the SRAM's delays SRAM_DELAY_DERATE times late, so that it keeps the
# read into B2 whole for an SRAM as slow at SS as the kit's own cells. Sign-off and the views read the
# constraints without it.
if {[info exists ::env(SRAM_DELAY_DERATE)] && $::env(SRAM_DELAY_DERATE) ne ""} {
  set_timing_derate -late $::env(SRAM_DELAY_DERATE) -cell_delay [get_lib_cells */fakeregfile_128x64]
}
