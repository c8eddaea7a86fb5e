source $::env(FLOW_DIR)/open.tcl

# SCAN ENABLE
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

# SWAP
# Each plain flop becomes its scan twin under the same name, so registers
# still pair by name. The scan input stays open until the chains are
# stitched after global placement. Flops with an asynchronous clear have no
# twin and stay out of the chains.
set swaps [dict create {*}$scan_swaps]
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $swaps [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set master [[ord::get_db] findMaster [dict get $swaps [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped"

source $::env(FLOW_DIR)/save.tcl
