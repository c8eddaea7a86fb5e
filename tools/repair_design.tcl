# The repair also buffers every net whose estimated edge is slower than
# about 60 ps, as a cure for crosstalk from switching neighbours, whatever
# the net's limits. Neither the specification nor the sign-off has such a
# limit, and at the top these cures were nearly all of the repair's buffers
# (run record "Design-rule repair at the top"). Slew, capacitance and fanout
# are still repaired to the Liberty and SDC limits.
set_signoff_parts -noise_cures 0

# Before routing, the setup repair sizes every cell of the design together,
# for slack and area, on paths that meet as well as on those that fail
# (RSZ-9969). Where no end misses the aim, that trade alone sets the result,
# and partitions whose spares had moved by one to three sites left
# placement up to 12 um2 and 11 ps apart (run record "Placement repair:
# outcome from its inputs"). The placement stage names the scope of its
# setup repair, and -few_cells keeps the repair to the failing paths, a few
# cells at a time.
set setup_repair_scopes {design {} failing {-few_cells}}
