set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/platform.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
