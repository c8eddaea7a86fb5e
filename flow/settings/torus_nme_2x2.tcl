# The square derivative takes the base top's settings and changes only its
# outline and the edges of its pins.
source [file join [file dirname [info script]] torus_nme.tcl]

# FLOORPLAN
set core_aspect 1.0                     ;# height over width, an outline of 1:1
set partition_rows 2
# Ports of the south edge enter the strip through the west column (host
# bus, clock) or the channel between the south partitions (resets, test
# and scan), never under a partition.
set pin_sides {pix_* left cfg_phase left cand_* right * bottom}
set host_pin_span {6.0 40.0}            ;# um from the die's west edge
