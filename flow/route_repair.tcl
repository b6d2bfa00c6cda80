# ============================================================================
# route_repair.tcl
# Timing repair on the routed, extracted block
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set route_threads [setting ROUTE_THREADS 8]
set routed_odb    $out_dir/5_route.odb
set repaired_odb  $out_dir/5_repair.odb

# The routed margins, which a demonstration run may raise
set setup_target  [setting REPAIR_SETUP_MARGIN $setup_margin(route)]
set hold_target   [setting REPAIR_HOLD_MARGIN $hold_margin(route)]

load_corners $routed_odb
set ::clock_tree_built 1
read_mode_constraints {func shift}
source $LAYER_RC_TCL
set_dont_use [concat $DONT_USE_CELLS $SLVT_CELLS]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc route_details {drc_report} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

source_hooks

# ----------------------------------------------------------------------------
# Slack against the routed margins
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $RCX_RULES
set spef $out_dir/5_repair_in.spef
write_spef $spef
read_spef $spef

proc routed_shortfall {} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene func_slow] max] * 1e12}]
    set hold 1e30
    foreach name {func_fast shift_fast} {
        set slack [expr {[sta::worst_slack_scene [sta::find_scene $name] min] * 1e12}]
        set hold [expr {min($hold, $slack)}]
    }
    return [list $setup $hold]
}

proc limit_violations {} {
    set count 0
    foreach kind {max_slew max_capacitance max_fanout} {
        incr count [sta::${kind}_violation_count]
    }
    return $count
}

# Reports of an earlier run of this stage go first, so that a block kept
# unchanged leaves none of them behind
foreach stale [glob -nocomplain -directory $report_dir route_repair_* antenna_route_repair.txt] {
    file delete $stale
}

lassign [routed_shortfall] setup_before hold_before
set limits_before [limit_violations]
set report [open $report_dir/route_repair.txt w]
puts $report [format "before  setup %8.2f ps  hold %8.2f ps  limit violations %d" $setup_before $hold_before $limits_before]
puts $report [format "margins setup %8.2f ps  hold %8.2f ps" $setup_target $hold_target]

# A block that meets both margins with no limit broken is left exactly as it
# was routed: the file is copied, so the stage changes no byte. The copies
# are made with cp, which dates them now. file copy kept the source's date
# cut to whole seconds, so make found them older than 5_route.odb and reran
# the stage on every call.
if {$setup_before >= $setup_target && $hold_before >= $hold_target && $limits_before == 0} {
    puts $report "action  none, the routed block meets the margins"
    close $report
    exec cp $routed_odb $repaired_odb
    exec cp $out_dir/5_route.def $out_dir/5_repair.def
    puts "route_repair: margins met, 5_route.odb kept unchanged"
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
array set start_master {}
array set start_status {}
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_status([$inst getName]) [$inst getPlacementStatus]
}

# An ECO holds every cell of the database that it started from, so that
# repair sizes and buffers only the ECO's own logic.
set held_file [setting REPAIR_HELD_CELLS ""]
set held {}
if {$held_file ne ""} {
    set handle [open $held_file r]
    foreach name [split [read $handle] "\n"] {
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            error "route_repair: held cell $name not found"
        }
        $inst setDoNotTouch 1
        lappend held $inst
    }
    close $handle
    puts "route_repair: [llength $held] cells held"
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_target
if {[info exists sram_hold_on_branches] && $sram_hold_on_branches} {
    puts "route_repair: [remove_sram_pin_hold_buffers] hold buffers taken off SRAM pin nets"
    keep_sram_pin_nets
}
repair_timing -hold -hold_margin $hold_target

foreach inst $held {
    $inst setDoNotTouch 0
}

# Only new and resized cells may move while they are legalized
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_master($name)] && $start_master($name) eq [[$inst getMaster] getName]
        && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_status($name)]} {
        $inst setPlacementStatus $start_status($name)
    }
}

# Nets of new and resized cells are routed again
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_master($name)]} {
        incr added
    } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt

set fillers {}
foreach flavour $VT_FLAVOURS {
    foreach cell $FILL_CELLS {
        lappend fillers [regsub {_R$} $cell _$flavour]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/route_repair_check_placement.txt

set_thread_count $route_threads
route_details $report_dir/route_repair_drc.rpt
set_thread_count $threads
check_antennas -report_file $report_dir/antenna_route_repair.txt

write_checkpoint_files 5_repair

extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/5_repair.spef
read_spef $out_dir/5_repair.spef
lassign [routed_shortfall] setup_after hold_after
puts $report [format "action  %d cells added, %d resized, %d nets routed again" $added $resized [llength $touched]]
puts $report [format "after   setup %8.2f ps  hold %8.2f ps  limit violations %d" $setup_after $hold_after [limit_violations]]
close $report
report_timing_summary route_repair
