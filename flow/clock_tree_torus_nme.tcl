# REGISTER TREE
# One tree from the clock pin in the middle of the south edge. The clock
# gates' branches are built and balanced with it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$clock_tree_options

# PARTITION CLOCK PINS
# The tree builder balances each partition pin with the timing view's
# insertion delay, which put the partitions' registers about 20 ps before
# the top's own at the slow corner. Flat timing then counts the port budgets
# from an earlier mean than the top's constraints do, and every input of
# the top needs that much more hold. Each partition pin is delayed by clock
# buffers until its registers, at the pin's arrival plus their mean latency
# in the partition's own layout, come within half a buffer of the top's
# registers. Arrivals are the late ones at the slow corner on both sides.
set latency_file [open $partition_latency_file]
set partition_latency [string trim [read $latency_file]]
close $latency_file
set top_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} continue
    lappend top_clock_pins $pin
}
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set delay_master [[ord::get_db] findMaster $clock_root_buffer]
set delay_index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set clock_pin [$inst findITerm clk]
    for {set count 0} {$count < $partition_clock_buffers} {incr count} {
        estimate_parasitics -placement
        set target [mean_arrival $top_clock_pins]
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        set early [expr {$target - $arrival - $partition_latency}]
        puts [format "clock_tree: %s registers %.1f ps before the top's" [$inst getName] $early]
        if {$early < $partition_clock_step / 2.0} break

        set buffer [odb::dbInst_create $block $delay_master clkbuf_partition_$delay_index]
        set net [odb::dbNet_create $block clknet_partition_$delay_index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm Y] connect $net
        # Outside the partition, on the side that its ports face.
        lassign [$clock_pin getAvgXY] found x y
        set offset [expr {int(2 * $macro_halo * $dbu)}]
        if {[$inst getOrient] eq "MX"} {
            set y [expr {$y + $offset}]
        } else {
            set y [expr {$y - $offset}]
        }
        $buffer setLocation [expr {$x - [$delay_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        incr delay_index
    }
}
