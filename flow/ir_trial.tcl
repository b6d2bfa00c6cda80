# ============================================================================
# ir_trial.tcl
# Static IR drop estimate on a placed trial database
# ============================================================================

# The grid is judged before routing, at the typical corner, with every SRAM
# at its full-activity power and the logic at a flat toggle rate. Sign-off's
# own IR check on the routed block, with the workload's activity, decides.

source [file join [file dirname [info script]] pnr_setup.tcl]

set stage_odb   [setting IR_ODB $out_dir/2_place.odb]
set sources     [setting IR_SOURCES $out_dir/power_sources.toml]
set sram_mw     [setting IR_SRAM_MW 1.8]
set activity    [setting IR_ACTIVITY 0.2]
set supply_v    0.7
set report_file $report_dir/ir_trial.txt

foreach lib $TYPICAL_LIB_FILES {
    read_liberty $lib
}
read_db $stage_odb
read_sdc $sdc_file
source $LAYER_RC_TCL

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

set_power_activity -input -activity $activity
set srams [sram_insts]
foreach inst $srams {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The bump points of each rail, as the grid stage wrote them for sign-off
set handle [open $sources r]
set text [read $handle]
close $handle
set report [open $report_file w]
puts $report [format "# %d SRAMs at %.2f mW, logic at activity %.2f, typical corner" [llength $srams] $sram_mw $activity]
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\s*\n" $text -> entries]} {
        error "no sources.$net in $sources"
    }
    set vsrc $report_dir/ir_trial_$net.vsrc
    set channel [open $vsrc w]
    set count 0
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $entries] {
        puts $channel [format "%.3f, %.3f, 1.0, %.2f" $x $y [expr {$net eq "VDD" ? $supply_v : 0.0}]]
        incr count
    }
    close $channel
    if {$count == 0} {
        error "no feed points for $net in $sources"
    }
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_v : 0.0}]
    analyze_power_grid -net $net -vsrc $vsrc -enable_em -em_outfile $report_dir/ir_trial_$net.em.csv \
        -voltage_file $report_dir/ir_trial_$net.voltage.csv
    set worst 0.0
    set channel [open $report_dir/ir_trial_$net.voltage.csv r]
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 2 || ![string is double -strict [lindex $fields end]]} {
            continue
        }
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $channel
    puts $report [format "%s  feed points %4d  worst drop %6.2f mV  %5.2f%%" $net $count [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply_v}]]
}
close $report
puts [exec cat $report_file]
