set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/platform.tcl
switch [lindex $argv 0] {
  lefs {
    puts [concat [list $tech_lef] $cell_lefs [lmap lef $macro_lefs {file normalize $lef}]]
  }
  gds {
    puts $cell_gds
  }
}
