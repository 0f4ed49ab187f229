# bad input for the placed check: one spare flop clocked by the fabric clock
read_db $::env(ODB)
set block [ord::get_db_block]
set flop [$block findInst spare_1_flop]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm hclk] getNet]
puts "[$flop getName] on [[[$flop findITerm CLK] getNet] getName]"
write_db $::env(BAD_ODB)
