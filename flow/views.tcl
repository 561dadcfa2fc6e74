source flow/setup.tcl
set stage $::env(VIEW_STAGE)
set corner [lindex $corners 0]
set views $build_dir/views
file mkdir $views
read_db $build_dir/$stage.odb

# parasitics
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final_$corner.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# constraints
# The views leave out the clock port's driver, which write_timing_model would add to every arc. The SDC follows
# the wires, because its port delays count from the register at the mean clock arrival.
set ::timing_views 1
set ::clock_tree_built [expr {$stage ni {4_place 4_scan}}]
read_constraints

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_checks -path_delay min_max -format end -digits 1

# abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
