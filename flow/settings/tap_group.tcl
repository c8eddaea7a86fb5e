# VIEWS
set partition_lefs {}
set partition_libs {}
set partition_fast_libs {}

# FLOORPLAN
# Standard cells, taps and RAMs over the core area.
set core_utilization 0.54
set core_aspect 1.2                     ;# height over width
set core_margin 1.08
set macro_halo 2.16
set min_row_piece 14.0
set ram_stacks {west east}
set pin_edge bottom
set pin_sides {* bottom}                 ;# port pattern and edge, first match wins
set pin_layer M5
set pin_spacing_tracks 2

# POWER GRID
set grid_top_layer M6
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# Each RAM draws about 12 mA at full rate through its M4 pins, so the RAM
# grid's M5 straps are as dense and wide as over the top's queue RAMs.
set ram_strap_m5 {-width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.4}
set end_strap_gap 1.08                  ;# um, rail end past the last pair that gets its own
set end_strap_inset 0.246

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_chains 4
set scan_chain_offset 0                 ;# first scan_in and scan_out bit of this level's own chains
set scan_fanout 24

# PLACEMENT
set place_density 0.62
set max_utilization 0.70
set setup_margin 0
# The rounding revision's spares cost the variance carries 39 to 56 ps and
# the mean carry up to 45 ps at 0.909 ns (run record "Rounding revision at
# 1.1 GHz"), so setup repair keeps 60 ps more on the update loops.
set loop_registers {u_pipe\.(variance_stage\[6\]|mean_stage\[4\])\[}
set loop_setup_uncertainty 90           ;# ps at their clock pins, against 30

# The setup repair after placement changes only the paths under its aim.
# Sizing the whole partition for slack and area, with no end under the aim,
# gave results that moved with the spares' places (run record "Placement
# repair: outcome from its inputs"). Paths repaired only to the aim lose
# more in the clock tree, which the margin covers.
set place_repair_scope failing
set place_setup_margin 40               ;# ps

# SPARE CELLS
set spare_pitch 15.0                    ;# um between generic clusters
set spare_sets [list mean $spare_mean_mix variance $spare_variance_mix]   ;# by loop, at the patch's anchors

# CLOCK TREE
set clock_cluster_size 24
set clock_cluster_diameter 20
set ram_clock_lead 50                   ;# ps, RAM clock pins before the registers' mean
set ram_clock_window 10                 ;# ps, off the aim that a nearer feed may be
set ram_clock_slew 60                   ;# ps at most at the RAM buffer and the RAM

# ROUTING
set routing_adjustment 0.25

# POST-ROUTE REPAIR
set hold_margin 5                       ;# ps over the constraints' own, kept for flat timing
set hold_setup_margin 0                 ;# ps of setup slack that hold repair keeps
