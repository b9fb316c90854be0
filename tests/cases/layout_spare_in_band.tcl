# Layout check fault: a spare group moved into the band below the bank row

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the middle of the bank row and a point one row deep into the band below its halo
set west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $bank_master} {
    continue
  }
  set box [$inst getBBox]
  if {$west == ""} {
    lassign [list [$box xMin] [$box xMax] [$box yMin]] west east bottom
  }
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
  set bottom [expr {min($bottom, [$box yMin])}]
}
set x [expr {($west + $east) / 2}]
set y [expr {$bottom - round(($macro_halo + 1.0) * $units)}]

# Move every cell of the first spare group there
set group ""
foreach inst [$block getInsts] {
  if {$group == "" && [regexp "^(${spare_prefix}\[0-9\]+_\[0-9\]+)_" [$inst getName] -> group]} {
    puts "case: moving spare group $group to [expr {double($x) / $units}] [expr {double($y) / $units}] um"
  }
  if {$group != "" && [string match ${group}_* [$inst getName]]} {
    $inst setLocation $x $y
    incr x [[$inst getMaster] getWidth]
  }
}
if {$group == ""} {
  error "case: no spare group in the design"
}
