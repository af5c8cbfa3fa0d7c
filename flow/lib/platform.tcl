set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold voltages
# The first flavour takes the flops and the clock buffers. SLVT is offered to
# the mapper and the resizer, and its share of cells is reported at every stage.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set flop_vt L

# corners
set corner_names {slow fast typical}
set corner_tags {slow SS fast FF typical TT}

proc corner_liberty {corner} {
  global lib_dir vt_flavours vt_names corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vt_flavours {
    set name [dict get $vt_names $vt]
    lappend files $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $files
}

proc flop_liberty {corner} {
  global lib_dir vt_names corner_tags flop_vt
  return $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $flop_vt]_[dict get $corner_tags $corner]_nldm_220123.lib
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# memories
# The kit ships one view of each macro, at the typical corner, so every corner
# reads the same file and the constraints carry a 10% derate on them.
set memory_masters {fakeram7_64x256 fakeram_32x46}

proc memory_views {masters} {
  global lef_dir lib_dir
  set views {}
  foreach master $masters {
    lappend views $master $lef_dir/$master.lef $lib_dir/$master.lib
  }
  return $views
}

# cell choices
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set clock_gate_cell ICGx1_ASAP7_75t_R
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Rows shorter than this beside a macro get no tap from tapcell, so they are
# removed, and with them the channels between partitions.
set row_min_width 14.0

# scan twins
# DFFHQx4 has no twin, so synthesis never maps to it.
set scan_twins {}
foreach vt $vt_flavours {
  foreach drive {1 2 3} {
    dict set scan_twins DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
  }
}

# wire parasitics before extraction
# Clock nets are estimated on M5, whose resistance is a third of the kit's
# default clock estimate, because the tree is routed on M5 and above. A level
# may give its own clock wire figures instead, as a dictionary of resistance
# (kohm/um) and capacitance (fF/um), in the units of the kit's layer figures.
proc set_estimated_rc {} {
  global platform_dir clock_wire_rc
  source $platform_dir/setRC.tcl
  if {[info exists clock_wire_rc]} {
    set_wire_rc -clock -resistance [dict get $clock_wire_rc resistance] \
      -capacitance [dict get $clock_wire_rc capacitance]
  } else {
    set_wire_rc -clock -layer M5
  }
}

# grid pitches
# Block sizes are kept on these multiples, so that a block placed at the top
# keeps its pins on the tracks whether it is mirrored or not.
set block_step_x 0.432
set block_step_y 2.160

# clock tree cells
# The tree takes the flops' flavour. The fill cells come in every flavour, so
# each row takes the one of its neighbours.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set rcx_rules $platform_dir/rcx_patterns.rules
