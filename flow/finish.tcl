source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::sdc_test_pins_free 1
set ::clock_tree_built 1
load_stage eco
load_fast_corner
release_static_inputs
set block [layout_block]

# FILL
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# FINAL DATABASE, DEF AND NETLIST
# The database and DEF are written before extraction, which drops the router's patches.
save_stage finish
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $layout_dir/final.v

# GDS
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $cell_vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set gds_files {}
foreach vt $cell_vts {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec python3 $flow_dir/stream.py lyt=$platform/KLayout/asap7.lyt def=$layout_dir/final.def \
  lefs=[join [concat $lefs $macro_lefs] { }] gds=[join [concat $gds_files $macro_gds] { }] \
  empty=[join $empty_cells { }] out=$layout_dir/final.gds >@ stdout 2>@ stderr

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
read_constraints_again
write_stage_report finish
