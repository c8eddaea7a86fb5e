# VIEWS
# The placed partition's abstract and timing views, built by the partition's
# flow. The hand-off of another revision passes its own in PARTITION_VIEWS.
set partition_master tap_group
set partition_views build/tap_group/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
set partition_lefs [list $partition_views/tap_group.lef]
set partition_libs [list $partition_views/tap_group_SS.lib]
set partition_fast_libs [list $partition_views/tap_group_FF.lib]
set partition_latency_file $partition_views/tap_group_SS.latency

# FLOORPLAN
# Standard cells, taps, queue RAMs and the four partitions over the core area.
set core_utilization 0.52
set core_aspect 0.4                     ;# height over width, an outline of 2.5:1
set core_size {401.652 160.920}         ;# um, release 1.7's core, held
set held_pins flow/pins/torus_nme.tcl   ;# release 1.7's pins, held
set core_margin 1.08
set macro_halo 2.16
set partition_channel 10.0
set min_row_piece 14.0
set pin_layer M5
set pin_spacing_tracks 2
set pin_sides {pix_* left cfg_phase left cand_* right * bottom}   ;# port pattern and edge, first match wins

# POWER GRID
set grid_top_layer M9
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set end_strap_gap 1.08                  ;# um, rail end past the last pair that gets its own
set end_strap_inset 0.246
# M6 at its widest and M7 at the M6 pitch in the south strip add to M8 and
# M9 on the way from the bumps to the queue RAMs in the south-east corner.
set strap_m6 {-width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0}
# M8 and M9 are as wide as the kit allows, at a pitch that divides the bump
# pitch of 50 um, so every pad covers three M9 straps of its net.
set strap_m8 {-width 2.0 -spacing 1.0 -pitch 6.25 -offset 1.0}
set strap_m9 {-width 2.0 -spacing 1.0 -pitch 6.25 -offset 1.0}
set partition_strap_m7 {-width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0}
# Over the queue RAMs the straps tighten and widen, because the IR check
# draws each RAM's current at the middle of its M4 pins.
set ram_strap_m5 {-width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.4}
set ram_strap_m6 {-width 0.416 -spacing 0.096 -pitch 1.08 -offset 0.489}
set ram_strap_m7 {-width 0.544 -spacing 0.192 -pitch 2.7 -offset 0.5}
set via_pitch_m6_m7 {0.34 0.08}
set via_pitch_m7_m8 0.234
set via_pitch_m8_m9 0.114

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7

# SCAN
# scan_in[15:0] and scan_out[15:0] belong to the partitions' chains.
set scan_chains 4
set scan_chain_offset 16
set scan_fanout 24

# PLACEMENT
set place_density 0.55
set max_utilization 0.70
set setup_margin 0
# The whole-design sizing after placement takes back oversized cells of the
# synthesized netlist (2,123 cells, 94 um2), so the top keeps it.
set place_repair_scope design
set place_setup_margin 0                ;# ps

# SPARE CELLS
set spare_pitch 20.0                    ;# um between generic clusters
set spare_sets {}

# ROUTING
set routing_adjustment 0.25

# CLOCK TREE
set clock_cluster_size 24
set clock_cluster_diameter 20
# The queue RAMs are clocked with the registers. A buffer earlier clocked
# the odd one 118 ps before the latest sink, over the skew limit.
set ram_clock_lead 0                    ;# ps, RAM clock pins before the registers' mean
set ram_clock_window 10                 ;# ps, off the aim that a nearer feed may be
set ram_clock_slew 60                   ;# ps at most at the RAM buffer and the RAM
set partition_clock_step 20             ;# ps, one clock buffer at the slow corner
set partition_clock_buffers 2           ;# at most, on each partition pin

# POST-ROUTE REPAIR
set hold_margin 5                       ;# ps over the constraints' own, kept for flat timing
# Test ports that both modes hold by case analysis. Their nets still get
# design-rule repair, because sign-off checks their slew at the partition
# pins all the same.
set case_ports_repaired {scan_en test_mode}
# Hold repair leaves 50 ps of setup slack on every path, so that the
# paths from cand_ready into the queue's counters, the top's setup-critical
# ones, are never padded back towards their first +6.8 ps.
set hold_setup_margin 50                ;# ps
