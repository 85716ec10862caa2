# ------------------------------------------------------------------------------
# fault_rotated_macro.tcl      placed database with one bank turned
# ------------------------------------------------------------------------------
source flow/settings.tcl

read_db $layout_dir/place.odb

set inst [find_macro [ord::get_db_block] sky1_0]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db $layout_dir/place_rotated.odb
