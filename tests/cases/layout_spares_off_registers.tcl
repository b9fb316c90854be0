# Layout check fault: the spare groups over the register file moved to the south-west corner of the band

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the register file's east half, where the dense groups stand
set xs {}
foreach inst [$block getInsts] {
  if {[string match u_csr_regs* [$inst getName]]} {
    lappend xs [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  }
}
if {[llength $xs] == 0} {
  error "case: no register file cells"
}
set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]

# Move every spare cell east of the register file's middle column to the south-west, one group above another
set x [expr {[$core xMin] + round(20.0 * $units)}]
set y [expr {[$core yMin] + round(5.0 * $units)}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && [lindex [$inst getLocation] 0] > $middle} {
    $inst setLocation [expr {$x + ($moved % 16) * round(1.0 * $units)}] [expr {$y + ($moved / 16) * round(0.27 * $units)}]
    incr moved
  }
}
if {$moved == 0} {
  error "case: no spare cell east of the register file's middle"
}
puts "case: moved $moved spare cells from over the register file to the south-west"
