source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $lef
}
read_def $::env(STAGE_IN)

# The view has no size of its own when nothing was drawn yet, so give the die.
# Cells narrower than a pixel are not drawn unless they are highlighted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set resolution $::env(PICTURE_RESOLUTION)
set kind [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "units"}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# UNITS
# One highlight group a unit, found by the prefixes of the RTL's instance
# names. The groups draw in the GUI's fixed colours: green, yellow, cyan,
# magenta, red, dark green, dark magenta and blue. Blue is kept for the
# spare cells.
set units {
    tap_group {
        g_tap[0]. g_tap[1]. g_tap[2]. g_tap[3]. u_map_port. u_cfg.
    }
    torus_nme {
        u_ingress. u_spine. u_binkey u_collect. u_cand_queue. {u_axil. u_map_bridge.} {u_clkgen. u_rst_sync.}
    }
}
set spare_group 7

proc unit_group {name units} {
    set group 0
    foreach unit $units {
        foreach prefix $unit {
            if {[string first $prefix $name] == 0} {
                return $group
            }
        }
        incr group
    }
    return -1
}

proc is_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && ![string match scan_en_buffer_* [$inst getName]]}
}

# Registers, clock gates and RAMs keep their RTL names, but synthesis
# numbers the gates between them. A gate is drawn with the unit of the
# nearest register that it feeds, or else of the register that feeds it.
# The scan-enable tree serves every unit and stays grey.
proc unit_cells {block units} {
    array set unit {}
    set frontier {}
    foreach inst [$block getInsts] {
        set group [unit_group [string map {\\ {}} [$inst getName]] $units]
        if {$group >= 0} {
            set unit($inst) $group
            lappend frontier $inst
        }
    }
    set registers $frontier

    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    set source [$driver getInst]
                    if {![$driver isOutputSignal] || [info exists unit($source)] || ![is_cell $source]} continue
                    set unit($source) $unit($inst)
                    lappend next $source
                }
            }
        }
        set frontier $next
    }

    set frontier $registers
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach load [$net getITerms] {
                    set sink [$load getInst]
                    if {![$load isInputSignal] || [info exists unit($sink)] || ![is_cell $sink]} continue
                    set unit($sink) $unit($inst)
                    lappend next $sink
                }
            }
        }
        set frontier $next
    }
    return [array get unit]
}

if {$kind eq "units"} {
    set level_units [dict get $units $::env(LEVEL)]
    set counts [lrepeat [llength $level_units] 0]
    foreach {inst group} [unit_cells $block $level_units] {
        gui::highlight_inst [$inst getName] $group
        lset counts $group [expr {[lindex $counts $group] + 1}]
    }
    foreach unit $level_units count $counts {
        puts [format "picture: %-28s %6d cells" $unit $count]
        if {$count == 0} {
            error "picture: no cell of unit $unit"
        }
    }
    set spares 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] $spare_group
            incr spares
        }
    }
    puts [format "picture: %-28s %6d cells" spares $spares]
}

# CLOCK TREE
# Clock nets in yellow, tree buffers in red and clock gates in cyan. The
# other cells are highlighted in blue as a faint placement, because their
# own outlines would be drawn as bright as the tree.
if {$kind eq "clock"} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    set clock_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            gui::highlight_net [$net getName] 1
            incr clock_nets
        }
    }
    if {$clock_nets == 0} {
        error "picture: no clock net in $::env(STAGE_IN)"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        if {[string match clkbuf* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 4
        } elseif {[string match ICG* [$master getName]]} {
            gui::highlight_inst [$inst getName] 2
        } else {
            gui::highlight_inst [$inst getName] 7
        }
    }
}

# POWER GRID
# Supply shapes on the layers of PICTURE_LAYERS alone. M8 and M9 cover most
# of the top, so they are drawn translucent and M7 shows through them.
if {$kind eq "power"} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    set layer_colours {M5 "#e02050ff" M6 "#20c0f0ff" M7 "#f0f000ff" M8 "#4080ff40" M9 "#ff404040"}
    foreach layer $::env(PICTURE_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color [dict get $layer_colours $layer]
    }
}

# ROUNDING PATCH
# The patch's cells in red over the registers of the four pipelines in
# their colours, so that each sits beside the adders of its own pipeline,
# and the spares left free in blue.
# The other units' registers, which red would stand for, stay hidden.
if {$kind eq "eco"} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    set level_units [dict get $units $::env(LEVEL)]
    foreach inst [$block getInsts] {
        set group [unit_group [string map {\\ {}} [$inst getName]] $level_units]
        if {$group >= 0 && $group < 4 && [[$inst getMaster] isSequential]} {
            gui::highlight_inst [$inst getName] $group
        }
    }
    # A spare that the patch took drives a net; the others stay open.
    set patch_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set used [string match rounding_gate_* $name]
        if {[string match spare_* $name] && ![string match *_tie_* $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                gui::highlight_inst $name $spare_group
            }
        }
        if {$used} {
            gui::highlight_inst $name 4
            incr patch_cells
        }
    }
    puts "picture: $patch_cells cells of the rounding patch"
    if {$patch_cells == 0} {
        error "picture: no cell of the rounding patch in $::env(STAGE_IN)"
    }
}

# STATUS CHANGE
# The changed nets in red over the layout, the spares that the change took
# in yellow and the free spares in blue.
if {$kind eq "status"} {
    set changed_nets 0
    foreach name [split [string trim [exec cat $::env(PICTURE_NETS)]] "\n"] {
        set net [$block findNet [lindex $name 0]]
        if {$net eq "NULL"} {
            error "picture: no net [lindex $name 0] in $::env(STAGE_IN)"
        }
        gui::highlight_net [$net getName] 4
        incr changed_nets
    }
    set patch_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tie_* $name]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            gui::highlight_inst $name 1
            incr patch_cells
        } else {
            gui::highlight_inst $name $spare_group
        }
    }
    puts "picture: $changed_nets changed nets, $patch_cells spares taken"
    if {$changed_nets == 0 || $patch_cells == 0} {
        error "picture: no changed net or no spare taken in $::env(STAGE_IN)"
    }
}

save_image -area $area -resolution $resolution $::env(PICTURE)
