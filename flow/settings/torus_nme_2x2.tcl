# The square derivative takes the base top's settings and changes only its
# outline and the edges of its pins.
source [file join [file dirname [info script]] torus_nme.tcl]

# FLOORPLAN
set core_aspect 1.0                     ;# height over width, an outline of 1:1
set core_size {254.124 254.340}         ;# um, release 1.7's core, held
set held_pins flow/pins/torus_nme_2x2.tcl ;# release 1.7's pins, held
set partition_rows 2
# Ports of the south edge enter the strip through the west column (host
# bus, clock) or the channel between the south partitions (resets, test
# and scan), never under a partition.
set pin_sides {pix_* left cfg_phase left cand_* right * bottom}
set host_pin_span {6.0 40.0}            ;# um from the die's west edge

# POWER GRID
# Half a pitch off the base's M6 offset. At the base's offset the pair
# nearest the north partitions' south edge stood 0.57 um outside it, where
# the partitions' own M7 straps put a second via array on the VSS strap
# (420 V6 cut-spacing markers after routing). Here that pair lies inside the
# north partitions and the next one 2.6 um clear of them, and the pairs at
# the south partitions' edge are as clear.
set strap_m6 {-width 0.544 -spacing 0.096 -pitch 5.4 -offset 3.213}

# POST-ROUTE REPAIR
# The host units stand nearer the partitions than in the base row. On the
# first build the configuration inputs arrived 10.1 ps inside their minimum
# plus margin (shift mode, fast corner) while the partition's timing view
# still gave them 27.8 ps of hold slack, so the view reads about 38 ps more
# than the flat check. Hold repair therefore sees 40 ps more uncertainty at
# the partitions' clock pins, which the base row had by wire length.
set partition_hold_uncertainty 48       ;# ps at the partitions' clock pins, against 8
