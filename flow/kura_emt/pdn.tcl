# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M7 straps run north-south over the whole die and are the top's supply pins. The lower straps and the
# rails stop at the banks, whose own grid ends on M6.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 to M7 are spread to the cut pitch that the DRC deck asks for, because pdngen's default array
# is denser than the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch

# banks
define_pdn_grid -name banks -macro -cells $block_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers [list $block_supply_layer $top_supply_layer] -cut_pitch $via_cut_pitch

# register files
define_pdn_grid -name register_files -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid register_files -layers [list $macro_supply_layer [lindex $straps 0 0]]
