# bad input for the placed check: one register beside the spares loses its clock
read_db $::env(ODB)
set block [ord::get_db_block]
set flop [$block findInst {u_request.credit_delay[0]$_DFF_P_}]
if {$flop eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flop $inst
      break
    }
  }
}
[$flop findITerm CLK] disconnect
puts "unclocked [$flop getName]"
write_db $::env(BAD_ODB)
