# Layout check fault: the first pass-through output and the register port's clock trade places on the east edge, so
# both stay on their edge and the edge leaves the released order

set block [ord::get_db_block]
set first [lindex [[$block findBTerm {fab_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm reg_clk] getBPins] 0]
if {$first == "" || $second == ""} {
  error "case: fab_data\[0\] or reg_clk has no pin"
}
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer [$first_box getTechLayer]
set second_layer [$second_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set pin [odb::dbBPin_create [$block findBTerm {fab_data[0]}]]
odb::dbBox_create $pin $second_layer {*}$second_rect
$pin setPlacementStatus PLACED
set pin [odb::dbBPin_create [$block findBTerm reg_clk]]
odb::dbBox_create $pin $first_layer {*}$first_rect
$pin setPlacementStatus PLACED
puts "case: fab_data\[0\] and reg_clk traded places"
