# ------------------------------------------------------------------------------
# handoff_lef.tcl              abstract of the routed block
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/handoff_settings.tcl

read_db $layout_dir/fill.odb

# Each layer that the block uses is blocked over the whole outline, so the
# chip reaches the block only at its pins and crosses it on TopMetal2.
file mkdir $handoff_work
write_abstract_lef -bloat_occupied_layers $handoff_work/$design_name.lef
