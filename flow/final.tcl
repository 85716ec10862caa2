# ------------------------------------------------------------------------------
# final.tcl                    netlist and DEF of the routed block
# ------------------------------------------------------------------------------
source flow/settings.tcl

read_libraries
read_db $layout_dir/fill.odb

write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $layout_dir/final_pg.v
