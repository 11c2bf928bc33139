# ============================================================================
# route_map.tcl : global route guides and net spans of a stage
# ============================================================================

source flow/load.tcl
read_db $build_dir/$::env(STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set file [open $::env(ROUTE_MAP) w]

# Die, partition outlines and the gcell grid
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file "block [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set grid [$block getGCellGrid]
puts $file "gcell_x [join [$grid getGridX] { }]"
puts $file "gcell_y [join [$grid getGridY] { }]"
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        puts $file "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
    }
}

# Each signal net's pin span and its guides
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    puts $file "net [$net getName] [$net getSigType] [llength $xs] [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]"
    foreach guide $guides {
        set box [$guide getBox]
        puts $file "g [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    incr nets
}
close $file
puts "route_map: $nets nets written to $::env(ROUTE_MAP)"
