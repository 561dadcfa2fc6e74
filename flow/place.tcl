source flow/setup.tcl
read_db $build_dir/3_pdn.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# global placement
remove_buffers
buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# electrical and timing repair
# The SDC holds scan_en low by case analysis, which hides its fanout from repair_design. The case is lifted
# while the scan enable tree is buffered.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

# legalization, and repair of what it moved
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# reports
# Port paths are grouped apart so that the register-to-register and macro paths show in the report too.
set reports $build_dir/reports
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name internal -from [all_registers] -to [all_registers]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
tee -quiet -file $reports/4_place_cells.rpt {report_cell_usage -verbose}

# threshold voltage mix
set vt_count [dict create]
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> suffix] && ![string match TAPCELL* $master]} {
    dict incr vt_count $suffix
    incr logic_cells
  }
}
set vt_report [open $reports/4_place_vt.rpt w]
dict for {suffix count} $vt_count {
  puts $vt_report [format "%-4s %6d %5.1f%%" $suffix $count [expr {100.0 * $count / $logic_cells}]]
}
puts $vt_report [format "all  %6d" $logic_cells]
close $vt_report

set slvt_cells [expr {[dict exists $vt_count SL] ? [dict get $vt_count SL] : 0}]
tee -quiet -file $reports/4_place_summary.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/4_place_summary.rpt {report_tns -digits 1}
tee -quiet -append -file $reports/4_place_summary.rpt {report_design_area}
set summary [open $reports/4_place_summary.rpt a]
puts $summary [format "SLVT %.1f%% of %d cells, limit %.0f%%" \
  [expr {100.0 * $slvt_cells / $logic_cells}] $logic_cells [expr {100 * $slvt_limit}]]
close $summary
