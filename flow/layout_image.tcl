# ------------------------------------------------------------------------------
# layout_image.tcl             picture of the placed or routed layout
# ------------------------------------------------------------------------------
source flow/settings.tcl

# IMAGE_STAGE names the DEF, place by default and final for the routed one
set stage [setting_from_env IMAGE_STAGE place]
read_physical_libraries
read_def $layout_dir/$stage.def

# About 1000 pixels across the die, without rows and supply straps
set options {}
foreach {control visible} [list "Rows/$row_site" false Nets/Power false Nets/Ground false \
                                "Misc/Instances/Names" true "Misc/Scale bar" true] {
  lappend options -display_option [list $control $visible]
}

# IMAGE_DIE_FIT gives exactly the die at 1000 pixels across, so that marks
# can be drawn on it from die coordinates
if {[setting_from_env IMAGE_DIE_FIT 0]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns $block [$die dx]]
  set area [list 0 0 $width [microns $block [$die dy]]]
  save_image -area $area -resolution [expr {$width / 1000.0}] {*}$options $layout_dir/layout_${stage}_die.png
} else {
  save_image -width 1000 {*}$options $layout_dir/[expr {$stage eq "place" ? "layout" : "layout_$stage"}].png
}
