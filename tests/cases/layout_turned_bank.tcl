# Layout check fault: a line bank turned by 90 degrees

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
