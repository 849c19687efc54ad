# ASAP7 kit settings

# Kit locations
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Unpacked Liberty copies, made by the Makefile
set kit_dir build/kit

# Technology and cell views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavors and their cell-name suffixes
set vt_tag(LVT) L
set vt_tag(RVT) R
set vt_tag(SLVT) SL
set vt_all {LVT RVT SLVT}

# Synthesis flavors: the first one gives the flops
# ABC maps to LVT alone. Offered LVT and RVT together, it put half the cells
# on RVT whatever the delay target, and the tile's worst path lost about
# 80 ps before placement. RVT returns through power recovery where paths
# have slack.
set vt_synth {LVT}

# Corners: slow for setup, fast for hold, typical for power
set corner_code(slow) SS
set corner_code(fast) FF
set corner_code(typical) TT

proc cell_lef {vt} {
  global platform_dir vt_tag
  return $platform_dir/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}

# List the Liberty files of one flavor at one corner
proc kit_liberty {vt corner} {
  global lib_dir kit_dir corner_code
  set code $corner_code($corner)
  return [list \
    $kit_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib \
    $kit_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib \
    $kit_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib \
    $kit_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
}

# Cells kept out of synthesis and repair
# The platform bars the weak xp and x1p sizes. DFFHQx4, DFFLQx4 and the
# set-reset flop have no scan twin, so no flop may be mapped to them.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHL*
  DLL*
}

# Cells that only the scan swap and the RTL's own clock gates bring in
set synth_dont_use_cells {
  SDF*
  ICG*
}

# Flop to scan flop pairs, for every flavor
set scan_twin {}
foreach vt $vt_all {
  set tag $vt_tag($vt)
  foreach size {1 2 3} {
    dict set scan_twin DFFHQNx${size}_ASAP7_75t_$tag SDFHx${size}_ASAP7_75t_$tag
    dict set scan_twin DFFLQNx${size}_ASAP7_75t_$tag SDFLx${size}_ASAP7_75t_$tag
  }
}

# Physical cells
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Routing layers of a tile
set min_route_layer M2
set max_route_layer M5
set min_clock_layer M4

# Wire parasitics
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Read the kit's layout views into an OpenROAD session
proc read_kit_lefs {} {
  global tech_lef vt_all
  read_lef $tech_lef
  foreach vt $vt_all {
    read_lef [cell_lef $vt]
  }
}

# Read the kit's timing views, one OpenROAD corner for each kit corner
# The kit's simple cells carry timing groups on output pins, which the timer
# skips with a warning (STA-1212) for each one, so that message is muted.
proc read_kit_liberty {corners} {
  global vt_all
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_all {
      foreach lib [kit_liberty $vt $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Set wire parasitics for placement and the tree
# The platform estimates clock wires at 51 ohm/um. A tile's tree runs on
# M4 and M5 (about 20 ohm/um), so it is set from those layers.
proc set_kit_rc {} {
  global rc_script
  source $rc_script
  set_wire_rc -clock -layers {M4 M5}
}
