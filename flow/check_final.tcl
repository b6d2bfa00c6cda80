# ============================================================================
# check_final.tcl
# Routed block held to the Vt cap, with final figures
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set final_odb [setting CHECK_ODB  $out_dir/$top.final.odb]
set spef_file [setting CHECK_SPEF $out_dir/5_route.spef]

foreach path [list $final_odb $spef_file] {
    if {![file exists $path]} {
        error "check_final: missing $path"
    }
}

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

load_corners $final_odb
set ::clock_tree_built 1
read_mode_constraints func
read_spef $spef_file

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

lassign [slvt_share] slvt_count cell_count
set share [expr {$cell_count ? double($slvt_count) / $cell_count : 1.0}]
verdict slvt_share [expr {$cell_count > 0 && $share <= $SLVT_MAX_SHARE}] \
    [format "%.2f%% (%d of %d cells), at most %.0f%%" [expr {100 * $share}] $slvt_count \
        $cell_count [expr {100 * $SLVT_MAX_SHARE}]]

# ----------------------------------------------------------------------------
# Final utilization
# ----------------------------------------------------------------------------

lassign [cell_areas] std_area tap_area macro_area
set final_utilization [expr {($std_area + $tap_area + $macro_area) / [core_area_um2]}]
puts [format "FIGURE final_utilization: %.4f (cells %.1f, taps %.1f, SRAMs %.1f um2 over %.1f um2, fill apart)" \
    $final_utilization $std_area $tap_area $macro_area [core_area_um2]]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock arrival at the flops behind the clk ports (core, fill and
# write-back), against the mean over every flop of clk. Clock gates apart. The bound is the
# sign-off clocks check's.
set port_registers {}
set clk_ports [get_ports {core* fill_* wb_*}]
set inputs  [get_ports -quiet -filter "direction == input" $clk_ports]
set outputs [get_ports -quiet -filter "direction == output" $clk_ports]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
    lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]
set register_pins {}
set port_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set names {}
    foreach found [get_property $pin clocks] {
        lappend names [get_full_name $found]
    }
    if {"clk" ni $names} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match SDF* $master] && ![string match *DFF* $master]} {
        continue
    }
    lappend register_pins $pin
    set inst_name [get_full_name $cell]
    if {$inst_name in $port_registers} {
        lappend port_pins $pin
    }
}
if {[llength $port_pins] == 0} {
    verdict port_registers 0 "no port registers on clk found"
}
# The late arrival over both scenes is the SS one, the early one FF's.
foreach {scene property} {SS_late arrival_max_rise FF_early arrival_min_rise} {
    set all {}
    foreach pin $register_pins {
        lappend all [get_property $pin $property]
    }
    set ports {}
    foreach pin $port_pins {
        lappend ports [get_property $pin $property]
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set ports [lsort -real $ports]
    puts [format "FIGURE port_registers %s: %d of %d registers, insertion mean %.1f ps, ports %.1f to %.1f ps, skew %.1f ps, furthest from the mean %.1f ps" \
        $scene [llength $ports] [llength $all] $mean [lindex $ports 0] [lindex $ports end] \
        [expr {[lindex $ports end] - [lindex $ports 0]}] \
        [expr {max($mean - [lindex $ports 0], [lindex $ports end] - $mean)}]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_final: FAIL ($failures)"
    exit 1
}
puts "check_final: PASS"
