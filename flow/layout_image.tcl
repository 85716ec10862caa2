# ------------------------------------------------------------------------------
# layout_image.tcl             picture of the placed layout
# ------------------------------------------------------------------------------
source flow/settings.tcl

read_physical_libraries
read_def $layout_dir/place.def

# About 1000 pixels across the die, without rows and supply straps
set options {}
foreach {control visible} [list "Rows/$row_site" false Nets/Power false Nets/Ground false \
                                "Misc/Instances/Names" true "Misc/Scale bar" true] {
  lappend options -display_option [list $control $visible]
}
save_image -width 1000 {*}$options $layout_dir/layout.png
