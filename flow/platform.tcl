set platform_dir /opt/orfs/flow/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_suffix {RVT R LVT L SLVT SL}

set cell_lefs {}
set cell_gds {}
set fill_cells {}
set slow_libs {}
foreach vt $vt_list {
  set tag [dict get $vt_suffix $vt]
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}

set macro_lefs {}
set sram_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $platform_dir/lib/NLDM/$master.lib
}
set macro_libs $sram_libs

# hardened partitions, from their own flow
if {[info exists block_masters]} {
  lappend macro_lefs {*}$block_lefs
  lappend macro_libs {*}$block_slow_libs
}

# libraries by corner
set corner_libs [dict create]
foreach {corner tag} {slow SS fast FF typical TT} {
  set libs [lmap lib $slow_libs {string map [list _SS_ _${tag}_] $lib}]
  if {[info exists block_masters]} {
    lappend libs {*}[lmap lib $block_slow_libs {string map [list _slow.lib _$corner.lib] $lib}]
  }
  dict set corner_libs $corner $libs
}

# flops and clock buffers come from the first threshold voltage
set primary_suffix [dict get $vt_suffix [lindex $vt_list 0]]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low_cell TIELOx1_ASAP7_75t_$primary_suffix
set buffer_cell BUFx2_ASAP7_75t_$primary_suffix
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set site asap7sc7p5t

# the platform bars the fractional drives to ease routing
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* DFFASRHQN* ICG* DHL* DLL*}
