# ============================================================================
# cts.tcl
# Clock trees, SRAM clock hook-up and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]
source $flow_dir/scan.tcl

set max_skew    [setting CTS_MAX_SKEW 30]
set sink_slew   [setting CTS_SINK_SLEW 60]

load_corners $out_dir/2_place.odb
read_mode_constraints func
source $LAYER_RC_TCL
set_dont_use [concat $DONT_USE_CELLS $SLVT_CELLS [lsearch -all -inline -glob $HOLD_CELLS HB*]]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Steps that the router's hook file may refine
# ----------------------------------------------------------------------------

# Every clock net keeps the default rule: with a non-default rule on the
# trunk, repair after the tree can stop on ODB-0445.
proc build_clock_trees {max_skew sink_slew} {
    clock_tree_synthesis -buf_list $::CTS_BUFFERS -root_buf $::CTS_ROOT_BUFFER -apply_ndr none
}

proc even_clock_trees {max_skew sink_slew} {}

# The test_mode net reaches every clock gate. A port under case analysis
# keeps all its loads unless the hook buffers it.
proc repair_limits {} {
    repair_design
}

source_hooks

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each switching port gets a buffer of its own, so that the outside sees one
# known load and driver. Clocks and the test controls under case analysis
# are left out by the command.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# The tree builder would put bare SRAM clock pins on a macro tree of their
# own, clocked well ahead of the flops. Each SRAM gets a buffer at its clock
# pin instead, so that the tree sees an ordinary sink.
set sram_clock [get_full_name [get_property [get_pins [[lindex [sram_insts] 0] getName]/clk] clocks]]
foreach inst [sram_insts] {
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set bank [regsub -all {[^0-9]} [lindex [split [$inst getName] .] 0] ""]
    insert_buffer -buffer_cell [lindex $CTS_BUFFERS 0] -load_pins [get_pins [$inst getName]/clk] \
        -location [list $x $y] -buffer_name sram_clock_buffer_${bank}_ -net_name sram_clock_${bank}_
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
build_clock_trees $max_skew $sink_slew

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_mode_constraints {func shift}
estimate_parasitics -placement
even_clock_trees $max_skew $sink_slew

# ----------------------------------------------------------------------------
# Chain order by tree leaf
# ----------------------------------------------------------------------------

scan_order_by_leaf $out_dir/scan_chains_place.txt $out_dir/scan_chains.txt

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_limits
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin(cts)
if {[info exists sram_hold_on_branches] && $sram_hold_on_branches} {
    puts "cts: [remove_sram_pin_hold_buffers] hold buffers taken off SRAM pin nets"
    repair_sram_input_hold $hold_margin(cts) $setup_margin(cts) 4 $report_dir/cts_sram_hold.txt
    keep_sram_pin_nets
}
repair_timing -hold -hold_margin $hold_margin(cts)
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/cts_check_placement.txt
slvt_cap_check

write_checkpoint_files 3_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc is_register_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[[$iterm getMTerm] getName] eq "CLK"
                  && ([string match *DFF* $master] || [string match SDF* $master])}]
}

# Clock arrivals and worst slew at the SRAM and flop clock pins of one
# clock: late at SS, early at FF
proc report_clock_arrivals {clock file} {
    set groups [dict create sram {} flop {}]
    foreach inst [sram_insts] {
        dict lappend groups sram [get_pins [$inst getName]/clk]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || $iterm eq "" || ![is_register_clock $iterm]} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        set names {}
        foreach found [get_property $pin clocks] {
            lappend names [get_full_name $found]
        }
        if {$clock in $names} {
            dict lappend groups flop $pin
        }
    }
    set handle [open $file w]
    puts $handle "Clock $clock arrivals and slew in ps: late at SS, early at FF"
    puts $handle [format "%-6s %6s %9s %9s %9s %9s %9s %9s %9s" group pins \
        late_min late_max late_mean early_min early_max early_mean slew_max]
    foreach group {sram flop} {
        set pins [dict get $groups $group]
        set late {}
        set early {}
        set slew 0.0
        foreach pin $pins {
            lappend late  [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        set late  [lsort -real $late]
        set early [lsort -real $early]
        set count [llength $pins]
        puts $handle [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $group $count \
            [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / $count}] \
            [lindex $early 0] [lindex $early end] [expr {[tcl::mathop::+ {*}$early] / $count}] $slew]
    }
    close $handle
}

estimate_parasitics -placement
report_timing_summary cts
report_clock_latency > $report_dir/cts_latency.txt
report_clock_skew >> $report_dir/cts_latency.txt
report_clock_skew -hold >> $report_dir/cts_latency.txt
report_clock_arrivals $sram_clock $report_dir/cts_arrivals.txt
