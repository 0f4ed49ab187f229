# The kit's delay cells stay barred in placement, where the repair would take them as buffers, and serve the hold
# repair from the clock tree on: one delay cell holds an end that takes two or three BUFx2 cells, at a fraction
# of their input load and internal power. The stage's later set_dont_use reads the list without them.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet $pattern] {
    set name [get_name $cell]
    if {$name ni $::env(HOLD_BUFFER_CELLS)} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
unset_dont_use $::env(HOLD_BUFFER_CELLS)
