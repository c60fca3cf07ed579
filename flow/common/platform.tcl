# ASAP7 views, read where the platform installs them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours allowed in the netlist. The first one gives the flops,
# the tie cells and the clock buffers.
set vt_flavours {LVT RVT SLVT}
set primary_vt [lindex $vt_flavours 0]
set primary_suffix L

# Standard cell Liberty of one corner (SS, TT or FF) for every allowed flavour
proc cell_libs {corner {flavours ""}} {
  if {$flavours eq ""} {
    set flavours $::vt_flavours
  }
  set files {}
  foreach vt $flavours {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The SRAM has a typical view only, read at every corner.
set macro_names {fakeram_256x128}
set macro_libs [list $lib_dir/fakeram_256x128.lib]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

# Cells that neither synthesis nor repair may pick: the fractional drives, as
# the platform has it, and DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low_cell TIELOx1_ASAP7_75t_$primary_suffix
set port_buffer_cell BUFx4_ASAP7_75t_R
