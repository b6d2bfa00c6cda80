# ============================================================================
# place.tcl
# Timing-driven placement, scan stitch and placed timing
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]
source $flow_dir/scan.tcl

set stop_after   [setting PNR_STOP_AFTER detail]
set place_density [setting PNR_DENSITY 0.60]

load_checkpoint $out_dir/1_grid.odb
if {![file exists $sdc_file]} {
    error "missing constraints $sdc_file"
}
log_begin $report_dir/read_sdc.log
read_sdc $sdc_file
log_end
source $LAYER_RC_TCL
# SLVT stays barred until the late repairs, and the delay cells are kept
# for hold repair after the tree
set_dont_use [concat $DONT_USE_CELLS $SLVT_CELLS [lsearch -all -inline -glob $HOLD_CELLS HB*]]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every cell's supply pins on a net, every macro fixed inside the core
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $open
}

proc check_macros {} {
    set faults {}
    set core [[ord::get_db_block] getCoreArea]
    set boxes {}
    foreach inst [sram_insts] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] outside the core"
        }
        foreach other $boxes {
            lassign $other name x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend faults "[$inst getName] overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $faults
}

# Findings of the checks; under PNR_STOP_AFTER=global any of them fails the run
set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "place: $text"
}

set handle [open $report_dir/read_sdc.log]
foreach line [split [read $handle] \n] {
    if {[regexp {not found|does nothing} $line]} {
        finding "constraint matches nothing: $line"
    }
}
close $handle

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed 1

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------

# The run that stops after global placement keeps its own chain list
scan_stitch $out_dir/[expr {$stop_after eq "global" ? "scan_chains_global.txt" : "scan_chains_place.txt"}]
global_connect

foreach fault [lrange [check_supplies] 0 19] {
    finding "unconnected supply $fault"
}
foreach fault [check_macros] {
    finding "illegal macro: $fault"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.txt} message]} {
        finding "supply $net not connected: $message"
    }
}

estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $report_dir/check_setup.txt
set handle [open $report_dir/check_setup.txt]
foreach line [split [read $handle] \n] {
    if {[string match "  *" $line]} {
        finding "unconstrained endpoint [string trim $line]"
    }
}
close $handle

set handle [open $report_dir/place_checks.txt w]
puts $handle "[llength $findings] findings"
foreach text $findings {
    puts $handle $text
}
close $handle

if {$stop_after eq "global"} {
    write_checkpoint_files 2_1_global
    if {[llength $findings]} {
        error "place: [llength $findings] findings, see $report_dir/place_checks.txt"
    }
    exit
}

# ----------------------------------------------------------------------------
# Legalisation and repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin(place)
detailed_placement
improve_placement
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.txt

write_checkpoint_files 2_place
write_verilog $out_dir/2_place.v

# ----------------------------------------------------------------------------
# Timing at SS, mode func
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_slack.txt
report_worst_slack -min >> $report_dir/place_slack.txt
report_wns >> $report_dir/place_slack.txt
report_tns >> $report_dir/place_slack.txt
report_wns -min >> $report_dir/place_slack.txt
report_tns -min >> $report_dir/place_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.txt
report_design_area > $report_dir/place_area.txt
write_endpoint_slacks place {} {}
report_path_classes $report_dir/place_classes.txt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# Routed only for the congestion figure; the checkpoint above has no routes.
log_begin $report_dir/global_route.txt
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
log_end
