set block [ord::get_db_block]

# The memories leave the clock while the tree is built, and join the register tree afterwards. Left on it,
# they would get a macro tree of their own, balanced apart from the registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}

source [file join [file dirname [info script]] padding.tcl]

# clock wires on M5
set_wire_rc -clock -layer M5
