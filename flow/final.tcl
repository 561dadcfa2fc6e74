source flow/setup.tcl

# the last routed stage, after any ECO
set routed_stage 6_2_route
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
read_db $build_dir/$routed_stage.odb
source flow/net_names.tcl
rename_shadowed_nets

# fill
# Every row is filled, with each threshold voltage's own filler beside its cells, because the DRC deck checks the
# wells and implants of a complete row.
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_cells [concat [list $tap_cell] $fill_cells]
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# parasitics
# The kit has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $build_dir/6_final_$corner.spef
}

# timing on extracted wires
# The SPEF is read ahead of the SDC, whose port delays count from the register at the mean clock arrival.
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $build_dir/6_final.sdc

source flow/report.tcl
stage_reports 6_final
