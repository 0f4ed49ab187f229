# bad input for the placed check: one spare flop loses its clock
read_db $::env(ODB)
set block [ord::get_db_block]
set flop [$block findInst spare_0_flop]
[$flop findITerm CLK] disconnect
puts "unclocked [$flop getName]"
write_db $::env(BAD_ODB)
