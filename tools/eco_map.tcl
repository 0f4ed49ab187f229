lassign $argv cone mapped

foreach library $::env(ECO_SPARE_LIBS) {
  read_liberty $library
}

# the spare kinds alone, and no port buffers, since every gate must land on a spare
set_dont_use *
unset_dont_use $::env(ECO_SPARE_CELLS)
set_port_buffer -none

read_rtl -top eco_cone $cone
synthesize -goal area
report_cell_usage
write_netlist $mapped
