proc count_endpoints {corner delay slack_limit} {
  llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max $slack_limit -group_path_count 100000 \
    -endpoint_path_count 1]
}

proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}

proc total_negative_slack {corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes $corner -slack_max 0 -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc nets_over_slew {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] > $limit} {
      lappend nets [get_name [get_nets -quiet -of_objects $pin]]
    }
  }
  return [llength [lsort -unique $nets]]
}

proc stage_reports {stage} {
  global build_dir corners
  set reports $build_dir/reports

  group_path -name input -from [all_inputs]
  group_path -name output -to [all_outputs]
  group_path -name internal -from [all_registers] -to [all_registers]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew -digits 1 > $reports/${stage}_clock.rpt
  report_clock_latency -digits 1 >> $reports/${stage}_clock.rpt

  # figures by corner, and the margins of Revision B (10 ps hold uncertainty, 80 ps transition)
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [format "%-8s %8s %10s %8s %14s %14s" corner wns_ps tns_ps hold_ps hold_under_10 hold_under_5]
  foreach corner $corners {
    puts $summary [format "%-8s %8.1f %10.1f %8.1f %14d %14d" $corner [worst_slack $corner max] \
      [total_negative_slack $corner] [worst_slack $corner min] [count_endpoints $corner min 10] \
      [count_endpoints $corner min 5]]
  }
  puts $summary "nets over 80 ps: [nets_over_slew 80]"
  set clock_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock pin slew at most %.1f ps" $clock_slew]
  puts $summary "slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
 fanout [sta::max_fanout_violation_count]"

  # cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_cells
    }
  }
  puts $summary [format "cells %d, area %.1f um2, clock buffers %d, hold buffers %d (%.1f%% of cell area)" \
    $cells $cell_area $clock_cells $hold_cells [expr {100 * $hold_area / $cell_area}]]
  close $summary
  puts [read [open $reports/${stage}_summary.rpt]]
}
