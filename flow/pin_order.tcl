# ============================================================================
# pin_order.tcl : pin edge, layer, order and position table
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
# Signal pins touch the die edge. Supply pins are straps inside the outline,
# reached from above, and are listed under core, counted across the straps.
proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } else {
                set edge core
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set across [expr {$edge in {west east} || ($edge eq "core" && [$box getDX] > [$box getDY])}]
            set along  [expr {$across ? $y : $x}]
            lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                              [[$box getTechLayer] getName] [microns $x] [microns $y] [microns [$box getDX]] [microns [$box getDY]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Each edge is counted from its west or south end.
set table $build_dir/${level}_pins.txt
set file  [open $table.part w]
puts $file "# $level pin order, read from 6_final.odb; the pins are placed by flow/floorplan_$level.tcl"
puts $file "# Die [microns [$die dx]] x [microns [$die dy]] um. Positions are pin centres and sizes in um from the die's"
puts $file "# lower left corner, and the order counts along each edge from its west or south end."
puts $file [format "%-6s %5s  %-24s %-9s %-5s %10s %10s %9s %9s" edge order pin direction layer x_um y_um width_um height_um]
foreach edge {south east north west core} {
    set order 0
    foreach row [lsort -integer -index 1 [lsort -dictionary -index 2 [lsearch -all -inline -exact -index 0 $rows $edge]]] {
        incr order
        lassign $row edge along name direction layer x y width height
        puts $file [format "%-6s %5d  %-24s %-9s %-5s %10s %10s %9s %9s" $edge $order $name $direction $layer $x $y $width $height]
    }
}
close $file
file rename -force $table.part $table
puts "pin_order: [llength $rows] pin shapes in [file tail $table]"
