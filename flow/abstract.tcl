# ODB and OUT in the environment
read_db $::env(ODB)

# netlist for the chip's LVS, every cell with its supply pins
write_verilog -include_pwr_gnd $::env(OUT)/acu_lvs.v

# abstract: pins, the M9 straps as VDD and VSS, and each layer in use blocked over the die
set lef $::env(OUT)/acu.lef
write_abstract_lef -bloat_occupied_layers $lef

# Signals are routed up to M7, so the only M9 shapes are the supply straps, which the abstract already holds as
# the VDD and VSS pins. The chip's grid joins them from above along their length, so M9 is left open between
# them instead of blocked over the die. The read-back compares the GDS's M9 with these pins.
set block [ord::get_db_block]
set m9_shapes 0
set m9_supply 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        incr m9_shapes
        incr m9_supply [expr {[$net getSigType] in {POWER GROUND}}]
      }
    }
  }
}
if {$m9_shapes == 0 || $m9_shapes != $m9_supply} {
  error "abstract: $m9_shapes shapes on M9, $m9_supply of them supply straps"
}
set handle [open $lef]
set text [read $handle]
close $handle
if {[regsub {\n    LAYER M9 ;\n     RECT [^\n]*;} $text {} text] != 1} {
  error "abstract: no single M9 obstruction in $lef"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "abstract: $m9_shapes M9 straps, all supply, left open between"
