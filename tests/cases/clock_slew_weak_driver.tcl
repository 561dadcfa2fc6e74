# Bad input of the clock slew check (scripts/clock_slew.tcl): the clock tree buffer with the most loads above the
# register leaves is swapped for the smallest buffer, as a repair that downsized a clock driver would leave it. Its
# net keeps its extracted wire, so the slew at the inputs of the buffers that it drives rises over the 60 ps clock
# path limit, while each flop's clock pin stays behind a leaf buffer of its own.
source flow/setup.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set driver ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set most $loads
    set driver $inst
  }
}
if {$driver eq ""} {
  error "no clock tree buffer above the leaves in $::env(CASE_DB)"
}
$driver setDoNotTouch 0
if {![$driver swapMaster $weak]} {
  error "[$driver getName] cannot take [$weak getName]"
}
puts "[$driver getName] drives [expr {$most - 1}] pins through [$weak getName]"
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
