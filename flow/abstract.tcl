# ============================================================================
# abstract.tcl : partition abstract and timing model for the top
# ============================================================================

suppress_message STA 1212
source flow/load.tcl

read_db $build_dir/3_place.odb
set ::sdc_mode func
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef

# The model must not carry the port driver into every arc, so the inputs are
# driven ideally while it is written.
set_drive 0 [all_inputs]
write_timing_model -library_name $level -cell_name $level $build_dir/$level.raw.lib

# Before the tree is built each clock is one unbuffered net behind the port
# or a clock gate, and its delay (0.3 to 2.4 ns) would enter the top as the
# block's clock latency. The clock tree arcs are dropped, so the top treats
# the block's clocks as ideal, like its own. The setup and hold arcs count
# from the block's clock pins and keep their values.
set input  [open $build_dir/$level.raw.lib r]
set output [open $build_dir/$level.lib w]
set group  {}
set depth  0
while {[gets $input line] >= 0} {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {$depth > 0} {
        lappend group $line
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {$depth == 0 && ![regexp {clock_tree_path} [join $group \n]]} {
            puts $output [join $group \n]
        }
        continue
    }
    puts $output $line
}
close $input
close $output
