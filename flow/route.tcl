# ============================================================================
# route.tcl
# Global route, repair, fill, detailed route, extracted timing
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set route_threads  [setting ROUTE_THREADS 8]
set stop_after     [setting PNR_STOP_AFTER detail]

load_corners $out_dir/3_cts.odb
set ::clock_tree_built 1
read_mode_constraints {func shift}
source $LAYER_RC_TCL
set_dont_use [concat $DONT_USE_CELLS $SLVT_CELLS]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Steps that the router's hook file may refine
# ----------------------------------------------------------------------------

proc repair_limits {} {
    repair_design
}

proc route_details {drc_report} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

source_hooks

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The M7 stripes of the tile mesh are routing blockages from the floorplan
# and M8 and M9 lie above the signal range, so neither needs a setting here.
log_begin $report_dir/groute.log
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose
log_end

estimate_parasitics -global_routing
report_timing_summary groute_before_repair

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_limits
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin(groute)
if {[info exists sram_hold_on_branches] && $sram_hold_on_branches} {
    repair_sram_input_hold $hold_margin(groute) $setup_margin(groute) 4 $report_dir/groute_sram_hold.txt global_routing
    keep_sram_pin_nets
}
repair_timing -hold -hold_margin $hold_margin(groute)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_final.rpt

# The repaired netlist is routed again in full, so that the guides and the
# stage's estimates come from one route of the final netlist rather than from
# incremental updates. On run full3 a full route had 67% of sign-off's worst
# endpoints within 30 ps, against 34% for the incremental routes.
global_route -congestion_report_file $report_dir/groute_congestion_final.rpt
check_placement -verbose -report_file_name $report_dir/groute_check_placement.txt
slvt_cap_check

write_checkpoint_files 4_groute

estimate_parasitics -global_routing
report_timing_summary groute
report_wire_length -net * -global_route -verbose -file $report_dir/groute_wire_lengths.txt

if {$stop_after eq "global"} {
    exit
}

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so the check should find nothing and
# no diode is inserted.
check_antennas -report_file $report_dir/antenna_groute.txt

# Fill goes in before detailed routing because decap cells placed after it
# can break spacing to the wires.
# Fillers come in every flavour in use: a gap between two LVT cells takes
# an LVT filler.
set fillers {}
foreach flavour $VT_FLAVOURS {
    foreach cell $FILL_CELLS {
        lappend fillers [regsub {_R$} $cell _$flavour]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/route_check_placement.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $route_threads
route_details $report_dir/route_drc.rpt
set_thread_count $threads

check_antennas -report_file $report_dir/antenna_route.txt
write_checkpoint_files 5_route

# ----------------------------------------------------------------------------
# Extracted timing at SS and FF
# ----------------------------------------------------------------------------

# The kit has one set of RC rules; every scene takes the same extraction.
extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/5_route.spef
read_spef $out_dir/5_route.spef
report_timing_summary route
report_clock_latency > $report_dir/route_latency.txt
report_clock_skew >> $report_dir/route_latency.txt
report_clock_skew -hold >> $report_dir/route_latency.txt
