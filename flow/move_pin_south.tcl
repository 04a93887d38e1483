read_db $::env(BUILD)/4_global_place.odb

# Move one DSI pin onto the south edge, which must carry no pins.
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm "dsi1_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [[[ord::get_db] getTech] findLayer M5]
set x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] 0 [expr {$x + 12}] 96

# Widen the die by one track, so the outline differs from the frozen one.
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 48}] [$die yMax]
$block setDieArea $wider

write_db $::env(BUILD)/bad/south_pin.odb
