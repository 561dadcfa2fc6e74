# Nets named as an instance
# The top's clock tree stage gives each stage's buffer and its output net one name (clock_trunk_0 and so on). In a
# SPEF, an inner node such as clock_trunk_0:16 then reads as a pin of the instance, so sta drops the net's wires
# (STA-1652). Run top-I's final stage timed every such clock net without its wires that way, after 1,001 warnings.
# Each such net is renamed with the suffix _net before any extraction; the routed wires stay as they are.
proc rename_shadowed_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    if {![$net rename $new]} {
      error "net $name could not be renamed to $new"
    }
    incr renamed
  }
  puts "nets renamed apart from instances of the same name: $renamed"
}
