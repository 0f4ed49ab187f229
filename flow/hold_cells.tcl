# The kit's delay cells serve the hold repair alone. One holds an end that takes two or three BUFx2 cells, at a
# fraction of their input load and internal power. Left free for the setup repair, they became repair and port
# buffers (run t1), so they are freed only while hold is repaired.
proc repair_setup_then_hold {repair} {
  {*}$repair -setup
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  {*}$repair -hold
  set_dont_use $::env(HOLD_BUFFER_CELLS)
}
