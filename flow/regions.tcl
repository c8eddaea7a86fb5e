proc guide_region {name box insts} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap edge $box {expr {round($edge * $dbu)}}] west south east north
    odb::dbBox_create $region $west $south $east $north
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] {*}$box]
}

proc movable_cells {patterns} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}
}
