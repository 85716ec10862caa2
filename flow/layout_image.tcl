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
save_image -width 1000 {*}$options $layout_dir/[expr {$stage eq "place" ? "layout" : "layout_$stage"}].png
