# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LIBERTY
proc kit_libs {corner vt} {
    global lib_dir
    set tag [string map {LVT L SLVT SL RVT R} $vt]
    return [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
set slow_libs [concat [kit_libs SS LVT] [kit_libs SS SLVT]]
set typical_libs [concat [kit_libs TT LVT] [kit_libs TT SLVT]]
set fast_libs [concat [kit_libs FF LVT] [kit_libs FF SLVT]]

# The RAM has one typical view, read at every corner with a 10% derate in the SDC.
set ram_master fakeregfile_128x64
set ram_pin_track_inset 0.020           ;# um from the RAM's edge to an M5 track centre over its pins
set macro_libs [list $lib_dir/$ram_master.lib]

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/$ram_master.lef]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# SYNTHESIS
# DFFHQx4 and the falling-edge flops have no scan twin. Registers and
# clock gates stay LVT, so every SLVT sequential cell is barred too.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHLx* DLLx* SDF*
    DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set max_slvt_share 0.32
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set manufacturing_grid 0.001

# SCAN
set scan_swaps {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_buffer BUFx4_ASAP7_75t_L

# SPARE CELLS
# Mixes as in the specification's spare-cell plan: the targeted sets carry
# each loop's rounding cells with margin, in SLVT, and the clusters the
# gates of late control changes, a register bit and a hold fix.
set spare_prefix spare_
set spare_mean_mix {
    AO222x2_ASAP7_75t_SL 5  AO22x1_ASAP7_75t_SL 2  OR3x1_ASAP7_75t_SL 2  AO211x2_ASAP7_75t_SL 2
    NAND2x1_ASAP7_75t_SL 2  AND2x2_ASAP7_75t_SL 1  INVx1_ASAP7_75t_SL 2
}
set spare_variance_mix {
    XOR2x1_ASAP7_75t_SL 2  AOI22x1_ASAP7_75t_SL 5  AND4x1_ASAP7_75t_SL 2  INVx1_ASAP7_75t_SL 2
    XNOR2x1_ASAP7_75t_SL 2  AO21x1_ASAP7_75t_SL 2  AOI21x1_ASAP7_75t_SL 1
}
set spare_cluster_mix {
    INVx1_ASAP7_75t_L 2  BUFx2_ASAP7_75t_L 2  NAND2x1_ASAP7_75t_L 1  NOR2x1_ASAP7_75t_L 1
    AND2x2_ASAP7_75t_L 1  OR2x2_ASAP7_75t_L 1  XOR2x1_ASAP7_75t_L 1  XNOR2x1_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1  OAI21x1_ASAP7_75t_L 1  AOI22x1_ASAP7_75t_L 1  OAI22x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1  SDFHx1_ASAP7_75t_L 1
}
set spare_tie_fanout 8                   ;# input pins a spare tie cell holds
set spare_sample 1.0                    ;# um, grid on which free rows are counted
set spare_min_free 0.3                  ;# share of a bin in rows that gets a cluster

# PLACEMENT
set hold_buffer BUFx2_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set ram_clock_terms {wclk rclk}
set ram_clock_buffer BUFx12_ASAP7_75t_L

# ROUTING
set rcx_rules $platform_dir/rcx_patterns.rules
# Via resistance in ohms, from the platform's RC settings (V9 as V8). The
# extraction reads cut resistance only from the technology LEF, which has none.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# Each threshold voltage needs fill of its own implant beside its cells.
set fill_cells [concat $fill_cells [string map {_L _SL} $fill_cells]]

# GDS
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
# The RAM ships with no layout and stands as a black box in the GDS.
set empty_layouts {fakeregfile_.*}
