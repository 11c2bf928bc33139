# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set lib_dir   $::env(LIB_DIR)
source flow/config/$level.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so dfflibmap takes its flops and ABC prefers it at equal
# delay. SLVT is offered to ABC for the critical cones only and its share is
# checked below.
set vt_tags {L R SL}
set cell_libs {}
foreach vt $vt_tags {
    foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 SEQ_%_SS_nldm_220123} {
        lappend cell_libs $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT] $group].lib
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    lappend macro_libs $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform bars the
# fractional drive strengths and the cells that scan insertion places itself.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
set slang_args [list --top $top_module --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $black_boxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top_module

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ----------------------------------------------------------------------------
# The units stay separate modules until after mapping, so the cell count of
# each is reported before they are flattened.
synth -top $top_module -noabc -run :fine
synth -top $top_module -noabc -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flops take the name of the register bit that they hold, so constraints,
# scan and the phase simulation find them in the netlist.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
# No adder map: the stock full and half adder cells are slow, and ABC maps
# the carry logic for delay instead.
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
abc -D $abc_delay_ps -constr $constraints {*}$lib_args {*}$dont_use_args
setundef -zero
opt_clean -purge

# ----------------------------------------------------------------------------
# Cell counts by unit
# ----------------------------------------------------------------------------
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $build_dir/reports/synth_stat_units.txt stat -top $top_module {*}$stat_args

# ----------------------------------------------------------------------------
# Flatten and name
# ----------------------------------------------------------------------------
flatten
opt_clean -purge

# A hardened block is instantiated without parameters: its RTL's local
# sizes come through the black box as parameters, which the netlist readers
# of the later tools refuse.
foreach module $black_boxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach name [lsort -unique [regexp -all -inline {parameter \\(\w+)} $dump]] {
        if {![string match parameter* $name]} {
            setparam -unset $name t:$module
        }
    }
}
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

tee -q -o $build_dir/reports/synth_check.txt check
tee -q -o $build_dir/reports/synth_stat.txt stat -top $top_module {*}$stat_args
check -assert -mapped

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
set total 0
set slvt 0
foreach cell [tee -q -s result.string select -list t:*_ASAP7_75t_*] {
    incr total
}
foreach cell [tee -q -s result.string select -list t:*_ASAP7_75t_SL] {
    incr slvt
}
set share [expr {$total ? double($slvt) / $total : 0.0}]
set file [open $build_dir/reports/synth_vt.txt w]
puts $file [format "cells %d  slvt %d  share %.3f  limit %.2f" $total $slvt $share $slvt_share_max]
close $file
log [format "SLVT share %.3f of %d cells" $share $total]
if {$share > $slvt_share_max} {
    log -stderr "SLVT share [format %.3f $share] is over $slvt_share_max"
    exit 1
}

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
