# placement and netlist edits need no timing libraries
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/platform.tcl
file mkdir $build_dir/reports
read_db $build_dir/4_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {![info exists scan_chain_max]} {
  set scan_chain_max 800
}

# clock port, clock name and scan bits of each domain
set chain_plans {
  kura_bank {clk {core_clk {0 1 2 3}}}
}

# The top's own chains take the scan bits below those of the banks, and the last of them is the register port's.
if {$level eq "kura_emt"} {
  set scan_bits [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in*}]]
  set bank_bits 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $block_masters} {
      incr bank_bits [llength [lsearch -all -glob [lmap term [$master getMTerms] {$term getName}] {scan_in*}]]
    }
  }
  set top_chains [expr {$scan_bits - $bank_bits}]
  set core_bits {}
  for {set bit 0} {$bit < $top_chains - 1} {incr bit} {
    lappend core_bits $bit
  }
  dict set chain_plans kura_emt [list clk [list core_clk $core_bits] cfg_clk [list cfg_clk [expr {$top_chains - 1}]]]
}
set chain_plan [dict get $chain_plans $level]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return $term
    }
  }
  return ""
}

proc source_port {net {through_gates 0}} {
  while {$net ne "NULL"} {
    set term [driver $net]
    if {$term eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $term]} {
      return [$term getName]
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by domain
set clock_ports [dict keys $chain_plan]
set domain_flops [dict create]
foreach port $clock_ports {
  dict set domain_flops $port {}
}
set gates {}
set clock_sources [dict create]
set enable_sources [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "[$inst getName] ($master) is not a scan flop"
  }
  if {[string match ICG* $master]} {
    lappend gates $inst
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_sources $clock_net]} {
    dict set clock_sources $clock_net [source_port $clock_net 1]
  }
  set port [dict get $clock_sources $clock_net]
  if {$port ni $clock_ports} {
    error "[$inst getName] is clocked from '$port', which has no chain"
  }
  set enable_net [[$inst findITerm SE] getNet]
  if {![dict exists $enable_sources $enable_net]} {
    dict set enable_sources $enable_net [source_port $enable_net]
  }
  if {[dict get $enable_sources $enable_net] ne "scan_en"} {
    error "SE of [$inst getName] is not driven from scan_en"
  }
  dict lappend domain_flops $port $inst
}

# synchronizers
# The first stage of a kura_sync is chained straight into its own second stage, so that its output feeds only
# that flop. A chain that ended on it would put a scan_out port on the crossing.
set second_stage [dict create]
foreach port $clock_ports {
  set flops [dict get $domain_flops $port]
  set names [lmap inst $flops {$inst getName}]
  foreach inst $flops {
    if {[regexp {^(.*)\.first\$} [$inst getName] -> prefix]} {
      set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $prefix].q\$*
      set index [lsearch -glob $names $pattern]
      if {$index < 0} {
        error "no second stage in its own domain for [$inst getName]"
      }
      dict set second_stage $inst [lindex $flops $index]
    }
  }
}
set followers [dict values $second_stage]

# clock groups
# With scan_order_by_gate set, a half column is stitched one clock group at a time: the registers behind one clock
# gate, or the free registers of one branch of the level's clock tree (flow/LEVEL/clock_groups.tcl). Stitched by
# location alone, a chain went back and forth between clock gates whose leaves are tens of picoseconds apart at the
# fast corner, and every such hop needed hold buffers on its scan input. Stitched by group, a chain changes group
# once for each group that it visits.
if {![info exists scan_order_by_gate]} {
  set scan_order_by_gate 0
}
if {$scan_order_by_gate && [file exists flow/$level/clock_groups.tcl]} {
  source flow/$level/clock_groups.tcl
  clock_group_init $block
}

proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set term [driver $net]
    if {$term eq "" || [string match *dbBTerm* $term]} {
      return ""
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc group_key {inst x y} {
  set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
  if {$gate ne ""} {
    return "gate $gate"
  }
  if {[info procs clock_group] ne ""} {
    return "free [clock_group $x $y]"
  }
  return free
}

# Orders a half column's units group by group: the groups by their mean height in the half column's direction,
# each as a serpentine over bands of about sqrt(3 / density) of its own, turning back at each group so that the
# next one starts near where the last one ended.
proc gate_ordered {members north} {
  global core
  set groups [dict create]
  foreach unit $members {
    lassign $unit x y inst
    dict lappend groups [group_key $inst $x $y] $unit
  }
  set order {}
  dict for {key units} $groups {
    set mean [expr {[tcl::mathop::+ 0 {*}[lmap unit $units {lindex $unit 1}]] / double([llength $units])}]
    lappend order [list $mean $key]
  }
  set order [lsort -real -index 0 -[expr {$north ? "increasing" : "decreasing"}] $order]
  set result {}
  foreach entry $order {
    set units [dict get $groups [lindex $entry 1]]
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
    set band [expr {max(270, int(sqrt(3.0 * $width * $height / [llength $units])))}]
    set rows {}
    foreach unit $units {
      lassign $unit x y inst
      set row [expr {($y - [$core yMin]) / $band}]
      lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set rows [lsort -integer -index 1 $rows]
    set rows [lsort -integer -index 0 -[expr {$north ? "increasing" : "decreasing"}] $rows]
    lappend result {*}[lmap row $rows {lindex $row 2}]
    set north [expr {!$north}]
  }
  return $result
}

# chains
# Each chain takes a column with an equal share of its domain's flops, north over its west half and back south over
# its east half, so that both ends lie at the south edge with the scan ports. A half column is a serpentine over bands
# of about sqrt(3 / density), which balances the run across a band against the climb within it.
set core [$block getCoreArea]
set chains {}
dict for {port plan} $chain_plan {
  lassign $plan clock_name bits
  set units {}
  foreach inst [dict get $domain_flops $port] {
    if {$inst ni $followers} {
      lassign [center $inst] x y
      lappend units [list $x $y $inst]
    }
  }
  set units [lsort -integer -index 0 $units]
  set count [llength $units]
  set halves [expr {2 * [llength $bits]}]

  set half_columns {}
  for {set index 0} {$index < $halves} {incr index} {
    set first [expr {$index * $count / $halves}]
    set last [expr {($index + 1) * $count / $halves - 1}]
    set members [lrange $units $first $last]
    set width [expr {max([lindex $members end 0] - [lindex $members 0 0], $dbu)}]
    set band [expr {int(sqrt(3.0 * $width * [$core dy] / max([llength $members], 1)))}]
    set band [expr {max($band, 270)}]
    if {$scan_order_by_gate} {
      lappend half_columns [gate_ordered $members [expr {$index % 2 == 0}]]
      continue
    }
    set rows {}
    foreach unit $members {
      lassign $unit x y inst
      set row [expr {($y - [$core yMin]) / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend rows [list $row $key $inst]
    }
    set rows [lsort -integer -index 1 $rows]
    set rows [lsort -integer -index 0 -[expr {$index % 2 ? "decreasing" : "increasing"}] $rows]
    lappend half_columns [lmap row $rows {lindex $row 2}]
  }

  foreach bit $bits {
    set flops {}
    foreach inst [concat [lindex $half_columns [expr {2 * [lsearch $bits $bit]}]] \
                    [lindex $half_columns [expr {2 * [lsearch $bits $bit] + 1}]]] {
      lappend flops $inst
      if {[dict exists $second_stage $inst]} {
        lappend flops [dict get $second_stage $inst]
      }
    }
    lappend chains [list $bit $clock_name $flops]
  }
}

# clock group of each flop before legalization, for the report
set flop_group [dict create]
if {$scan_order_by_gate} {
  foreach chain $chains {
    foreach inst [lindex $chain 2] {
      dict set flop_group $inst [group_key $inst {*}[center $inst]]
    }
  }
}

# port buffers
proc port_buffer {name port} {
  global block db buffer_cell
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
  set pin [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing"
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

# A net is tied when buffers lead back from it to a tie cell or to nothing.
proc tied {net} {
  while {$net ne "NULL"} {
    set term [driver $net]
    if {$term eq ""} {
      return 1
    }
    if {[string match *dbBTerm* $term]} {
      return 0
    }
    set master [[[$term getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$term getInst] findITerm A] getNet]
  }
  return 1
}

# Removes the driver of a tied net, and the buffers and tie cell behind it once nothing else uses them.
proc remove_tie {net} {
  while {$net ne "NULL" && [tied $net]} {
    set term [driver $net]
    set input "NULL"
    if {$term ne ""} {
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {$input eq "NULL" || [llength [$input getITerms]] > 1} {
      break
    }
    set net $input
  }
}

# stitch
foreach chain $chains {
  lassign $chain bit clock_name flops
  set scan_in [port_net "scan_in\[$bit\]"]
  set scan_out [port_net "scan_out\[$bit\]"]

  set buffer [port_buffer scan_in_buffer_$bit [lindex [$scan_in getBTerms] 0]]
  [$buffer findITerm A] connect $scan_in
  set previous [odb::dbNet_create $block scan_in_buffered_$bit]
  [$buffer findITerm Y] connect $previous

  foreach inst $flops {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  if {![tied $scan_out]} {
    error "scan_out\[$bit\] has a driver other than a tie cell"
  }
  remove_tie $scan_out
  set buffer [port_buffer scan_out_buffer_$bit [lindex [$scan_out getBTerms] 0]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
}

# clock gates
# A gate takes its scan enable from the scan enable net of one of its own flops, which keeps the load off the
# root of the scan_en tree.
set scan_enable [$block findNet scan_en]
foreach gate $gates {
  set enable $scan_enable
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      set enable [[[$term getInst] findITerm SE] getNet]
      break
    }
  }
  set tie_net [[$gate findITerm SE] getNet]
  [$gate findITerm SE] disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    remove_tie $tie_net
  }
  [$gate findITerm SE] connect $enable
}
puts "clock gates on scan_en: [llength $gates]"

# legalize
global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/4_scan.odb
write_verilog -remove_cells [list $tap_cell] $build_dir/4_scan.v

# chain report
proc distance {a b} {
  global dbu
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-5s %-9s %6s %9s %10s  %-40s %s" chain domain length wire_um longest_um first last]
set longest_wire 0.0
set longest_pair {}
foreach chain $chains {
  lassign $chain bit clock_name flops
  set wire 0.0
  set longest 0.0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [lindex $flops [expr {$index - 1}]]
    set to [lindex $flops $index]
    set length [distance $from $to]
    set wire [expr {$wire + $length}]
    if {$length > $longest} {
      set longest $length
    }
    if {$length > $longest_wire} {
      set longest_wire $length
      set longest_pair [list [$from getName] [$to getName]]
    }
  }
  puts $report [format "%-5d %-9s %6d %9.1f %10.1f  %-40s %s" $bit $clock_name [llength $flops] $wire $longest \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report ""
# The number of chains is fixed by the scan ports, so a long chain is reported here and judged by the floorplan
# and scan target check.
foreach chain $chains {
  lassign $chain bit clock_name flops
  if {[llength $flops] > $scan_chain_max} {
    puts $report "WARNING: chain $bit holds [llength $flops] flops, above the limit of $scan_chain_max"
  }
}
puts $report [format "longest SI wire %.1f um, from %s to %s" $longest_wire {*}$longest_pair]
if {$scan_order_by_gate} {
  set changes 0
  set groups [lsort -unique [dict values $flop_group]]
  foreach chain $chains {
    set flops [lindex $chain 2]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[dict get $flop_group [lindex $flops $index]] ne [dict get $flop_group [lindex $flops [expr {$index - 1}]]]} {
        incr changes
      }
    }
  }
  puts $report "clock group changes along the chains: $changes, over [llength $groups] groups"
}
puts $report "clock gates with SE on scan_en: [llength $gates]"
close $report
puts [read [open $build_dir/reports/scan_chains.rpt]]
