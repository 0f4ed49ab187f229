# Cells with eight or more signal pins get a site of room on each side. Packed side by side at the bands'
# east ends, their pins left the router violations that it could not clear.
set crowded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr pins
      }
    }
    if {$pins >= 8 && ![$master isBlock]} {
      lappend crowded [$master getName]
    }
  }
}
set_placement_padding -masters $crowded -left 1 -right 1
