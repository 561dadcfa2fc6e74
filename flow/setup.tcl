set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/platform.tcl
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count
file mkdir $build_dir/reports

# corners
# A stage loads the slow corner alone unless CORNERS names more, as the clock tree and routing stages do.
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# The SRAMs have a typical view only, which every corner reads under a name of its own. A second read under the
# same library name is dropped, and the fast corner then times an edited macro clock net with no slew.
foreach corner $corners {
  foreach lib $sram_libs {
    set name [file rootname [file tail $lib]]
    set copy $build_dir/lib/${name}_$corner.lib
    file mkdir $build_dir/lib
    set text [read [set channel [open $lib]]]
    close $channel
    regsub {library\s*\(\s*[^)]*\)} $text "library (${name}_$corner)" text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty -corner $corner $copy
  }
}

# Hold is repaired with scan_en free, so that the shift paths into SI get their buffers too. The buffers are SLVT,
# whose delay grows least from the fast to the slow corner, because the input ports have little setup to spare.
proc repair_hold {{setup_guard 0}} {
  global hold_margin hold_buffer_percent dont_use
  set other_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
  unset_case_analysis [get_ports scan_en]
  set_dont_use $other_buffers
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard -max_buffer_percent $hold_buffer_percent
  unset_dont_use $other_buffers
  set_dont_use $dont_use
  set_case_analysis 0 [get_ports scan_en]
}

# A constraint that matches nothing, or an endpoint that no constraint reaches, stops the flow, because
# either leaves paths untimed.
proc read_constraints {} {
  tee -quiet -variable messages "read_sdc $::env(SDC_FILE)"
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    error "the SDC names objects that the design does not have"
  }
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
          -generated_clocks -multiple_clock]} {
    error "the SDC leaves part of the design unconstrained"
  }
}
