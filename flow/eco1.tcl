# ============================================================================
# eco1.tcl
# ECO 1 netlist edit, placement and incremental route
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]
source $flow_dir/scan.tcl

set start_odb    [setting ECO_START_ODB $root_dir/build/pnr/naknek_spm.final.odb]
set start_chains [setting ECO_START_CHAINS $root_dir/build/pnr/scan_chains.txt]
set delta_tcl    [setting ECO_DELTA_TCL $root_dir/build/eco1/delta/delta_cells.tcl]
set route_threads [setting ROUTE_THREADS 8]

foreach path [list $start_odb $start_chains $delta_tcl] {
    if {![file exists $path]} {
        error "eco1: missing input $path"
    }
}

load_corners $start_odb
set ::clock_tree_built 1
read_mode_constraints {func shift}
source $LAYER_RC_TCL
set_dont_use [concat $DONT_USE_CELLS $SLVT_CELLS]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc route_details {drc_report} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

source_hooks
source $delta_tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Fill is laid again after the edit. Gaps that the edit leaves alone get the
# same fill cells under the same names, so only fill where new cells now
# stand is replaced.
remove_fillers
global_route -start_incremental

# Every start cell keeps its placement status, and is locked while the new
# cells are legalized. Repair later holds the same cells.
array set start_status {}
array set by_name {}
array set by_register {}
foreach inst [$block getInsts] {
    set start_status([$inst getName]) [$inst getPlacementStatus]
    set name [plain_name $inst]
    set by_name($name) $inst
    regsub {\$_.*$} $name {} register
    lappend by_register($register) $inst
}
puts "eco1: [array size start_status] start cells"

set held_out [open $out_dir/eco1_held_cells.txt w]
foreach name [lsort [array names start_status]] {
    puts $held_out $name
}
close $held_out

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# A register by its RTL name, without the suffix that synthesis appends
proc register_inst {register} {
    set found {}
    if {[info exists ::by_register($register)]} {
        set found $::by_register($register)
    }
    if {[llength $found] != 1} {
        error "eco1: $register matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "eco1: [plain_name $inst]/$pin is unconnected"
    }
    return $net
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Delta ports on existing nets
# ----------------------------------------------------------------------------

# The port flags' flops sit 68 to 168 um from the register block, and the
# parked flag starts the arbitration cycle. Each is tapped through a buffer placed beside it,
# so that its own net gains one pin and no long wire.
set tap_buffer BUFx2_ASAP7_75t_R
set new_cells {}
array set place_x {}
array set place_y {}

proc tap_net {flop name} {
    set buffer [odb::dbInst_create [ord::get_db_block] [master_of $::tap_buffer] $name]
    connect_pin $buffer A [pin_net $flop QN]
    set out [new_net $name]
    connect_pin $buffer Y $out
    lassign [inst_xy $flop] x y
    set ::place_x($buffer) $x
    set ::place_y($buffer) $y
    lappend ::new_cells $buffer
    return $out
}

# Register outputs are taken at their flops' QN pins, which the delta reads
# inverted. The read data flops' D pins move to the delta's outputs.
array set port_net {}
array set read_data_flop {}
foreach {port direction} $delta_ports {
    if {![regexp {^(\w+?)(?:\[(\d+)\])?$} $port -> base bit]} {
        error "eco1: port $port not understood"
    }
    switch -- $base {
        clk - reset {
            continue
        }
        park_valid_n {
            set net [tap_net [register_inst "gen_port\[$bit\].u_port.park_state"] eco1_tap_park_valid_$bit]
        }
        park_advanced_n {
            set net [tap_net [register_inst "gen_port\[$bit\].u_port.stage1_valid"] eco1_tap_park_advanced_$bit]
        }
        reg_valid_n {
            set net [pin_net [register_inst "u_mailbox.valid_pulse"] QN]
        }
        reg_write_n {
            set net [pin_net [register_inst "u_mailbox.request_write"] QN]
        }
        reg_addr_n {
            set net [pin_net [register_inst "u_mailbox.request_addr\[$bit\]"] QN]
        }
        reg_wdata_n {
            set net [pin_net [register_inst "u_mailbox.request_wdata\[$bit\]"] QN]
        }
        state_n {
            set net [pin_net [register_inst "u_regs.state\[$bit\]"] QN]
        }
        read_next {
            set flop [register_inst "u_regs.rdata_out\[$bit\]"]
            set read_data_flop($bit) $flop
            set net [pin_net $flop D]
        }
        read_next_eco {
            set net [new_net eco1_read_next_eco_$bit]
            connect_pin $read_data_flop($bit) D $net
        }
        default {
            error "eco1: no rule for port $port"
        }
    }
    set port_net($port) $net
}

# ----------------------------------------------------------------------------
# Delta cells
# ----------------------------------------------------------------------------

# Flops take the names that synthesis of the patched RTL gives them and
# their scan twins; other cells and nets get an eco1_ prefix.
proc escaped_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set new_flops {}
array set inner_net {}
foreach cell $delta_cells {
    lassign $cell master name pins
    if {[info exists scan_twin($master)]} {
        set inst [odb::dbInst_create $block [master_of $scan_twin($master)] [escaped_name u_regs.$name]]
        lappend new_flops $inst
    } else {
        set inst [odb::dbInst_create $block [master_of $master] eco1_$name]
    }
    lappend new_cells $inst
    foreach {pin net_name} $pins {
        if {$net_name in {clk reset}} {
            continue
        }
        if {[info exists port_net($net_name)]} {
            set net $port_net($net_name)
        } else {
            if {![info exists inner_net($net_name)]} {
                set inner_net($net_name) [new_net eco1_[string map {[ _ ] _} $net_name]]
            }
            set net $inner_net($net_name)
        }
        connect_pin $inst $pin $net
    }
}
puts "eco1: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

# Each new cell goes to the mean place of the cells that it shares signal
# nets with, found by repeated averaging from the read data flops' centre.
# Clock, reset and scan nets are left out, since they span the block.
set seed_x 0
set seed_y 0
foreach bit [array names read_data_flop] {
    lassign [inst_xy $read_data_flop($bit)] x y
    incr seed_x $x
    incr seed_y $y
}
set seed_x [expr {$seed_x / [array size read_data_flop]}]
set seed_y [expr {$seed_y / [array size read_data_flop]}]

set taps $new_cells
foreach inst $new_cells {
    if {![info exists place_x($inst)]} {
        set place_x($inst) $seed_x
        set place_y($inst) $seed_y
    }
}

for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        if {$inst in $taps} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[info exists place_x($neighbour)]} {
                    set sum_x [expr {$sum_x + $place_x($neighbour)}]
                    set sum_y [expr {$sum_y + $place_y($neighbour)}]
                } else {
                    lassign [inst_xy $neighbour] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                incr count
            }
        }
        if {$count > 0} {
            set place_x($inst) [expr {$sum_x / $count}]
            set place_y($inst) [expr {$sum_y / $count}]
        }
    }
}

foreach inst $new_cells {
    $inst setLocation [expr {round($place_x($inst))}] [expr {round($place_y($inst))}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------

# Each new flop joins the clk leaf of the nearest clk flop, so that it
# shares the insertion delay of the registers around it. The tree's leaves
# drive 2 to 13 sinks, so a leaf takes at most three new flops, to keep its
# latency and the timing of its own flops where they were.
set leaf_limit 3
set block_flops {}
set clock_flops {}
foreach name [array names by_name] {
    set inst $by_name($name)
    if {![is_scan_master [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match "u_regs.*" $name]} {
        lappend block_flops $inst
    }
    lappend clock_flops $inst
}

proc nearest {x y candidates} {
    set best ""
    set best_distance 1e30
    foreach candidate $candidates {
        lassign [inst_xy $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# True where a clock pin is reached through a clock gate
proc behind_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return 0
        }
    }
    return 0
}

proc by_distance {x y candidates} {
    set ranked {}
    foreach candidate $candidates {
        lassign [inst_xy $candidate] cx cy
        lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $ranked] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

array set leaf_use {}
foreach flop $new_flops {
    set chosen ""
    foreach neighbour [by_distance $place_x($flop) $place_y($flop) $clock_flops] {
        set leaf [pin_net $neighbour CLK]
        if {[info exists leaf_use([$leaf getName])] && [llength $leaf_use([$leaf getName])] >= $leaf_limit} {
            continue
        }
        if {[clock_root [$neighbour findITerm CLK]] ne $scan_shift_clock
            || [behind_gate [$neighbour findITerm CLK]]} {
            continue
        }
        set chosen $neighbour
        break
    }
    if {$chosen eq ""} {
        error "eco1: no clk leaf for [plain_name $flop]"
    }
    connect_pin $flop CLK $leaf
    connect_pin $flop $SCAN_ENABLE_PIN [pin_net $chosen $SCAN_ENABLE_PIN]
    lappend leaf_use([$leaf getName]) [plain_name $flop]
}
foreach leaf [lsort [array names leaf_use]] {
    puts "eco1: leaf $leaf takes [llength $leaf_use($leaf)] flops: [join $leaf_use($leaf) {, }]"
}

# The reset net is the synchronizer's output through its buffer tree; each
# reset pin of the delta takes the copy whose driver is nearest.
set reset_root [pin_net [register_inst "u_reset_sync.u_bypass"] Y]
set reset_nets [list $reset_root]
set frontier [list $reset_root]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ne ""} {
                lappend reset_nets $out
                lappend next $out
            }
        }
    }
    set frontier $next
}
puts "eco1: reset tree of [llength $reset_nets] nets"

foreach cell $delta_cells {
    lassign $cell master name pins
    set inst [expr {[info exists scan_twin($master)] ? [$block findInst [escaped_name u_regs.$name]] : [$block findInst eco1_$name]}]
    foreach {pin net_name} $pins {
        if {$net_name ne "reset"} {
            continue
        }
        set best ""
        set best_distance 1e30
        foreach net $reset_nets {
            lassign [inst_xy [[net_driver $net] getInst]] x y
            set distance [expr {abs($x - $place_x($inst)) + abs($y - $place_y($inst))}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        connect_pin $inst $pin $best
        puts [format "eco1: reset of %s from %s, %.1f um away" $name [$best getName] [to_um $best_distance]]
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains must stay within 11 elements of each other, so the new flops
# are shared out over the chains that hold register block flops, each to
# the shortest of them in turn. Each share forms one segment, in
# nearest-neighbour order, entered after that chain's register block flop
# nearest to the segment's first flop.
set scan_nets {}
set chain_lines {}
set handle [open $start_chains r]
while {[gets $handle line] >= 0} {
    lappend chain_lines $line
}
close $handle

array set chain_of {}
array set chain_length {}
array set next_of {}
set previous_entry {}
foreach line $chain_lines {
    if {[string match "#*" $line] || [llength $line] < 5} {
        continue
    }
    lassign $line chain position kind name clock
    if {[llength $previous_entry] > 0 && [lindex $previous_entry 0] eq $chain} {
        set next_of([lindex $previous_entry 1]) [list $kind $name $clock]
    }
    set chain_of($name) [list $chain $kind $clock]
    incr chain_length($chain)
    set previous_entry [list $chain $name]
}

# Register block flops after which a segment may enter: clk flops followed
# by another clk flop
array set anchors {}
foreach flop $block_flops {
    set name [plain_name $flop]
    if {![info exists chain_of($name)] || [lindex $chain_of($name) 2] ne $scan_shift_clock
        || ![info exists next_of($name)]} {
        continue
    }
    lassign $next_of($name) next_kind next_name next_clock
    if {$next_kind ne "flop" || $next_clock ne $scan_shift_clock} {
        continue
    }
    lappend anchors([lindex $chain_of($name) 0]) $flop
}
set target_chains [lsort -integer [array names anchors]]
if {[llength $target_chains] == 0} {
    error "eco1: no register block flop to enter the chains after"
}

array set share {}
foreach chain $target_chains {
    set share($chain) 0
}
foreach flop $new_flops {
    set best ""
    foreach chain $target_chains {
        if {$best eq "" || $chain_length($chain) + $share($chain) < $chain_length($best) + $share($best)} {
            set best $chain
        }
    }
    incr share($best)
}

# One nearest-neighbour tour of the new flops, from the one nearest the
# register block flops' centre, cut into the shares in chain order
set centre_x 0.0
set centre_y 0.0
foreach flop $block_flops {
    lassign [inst_xy $flop] x y
    set centre_x [expr {$centre_x + $x}]
    set centre_y [expr {$centre_y + $y}]
}
set x [expr {$centre_x / [llength $block_flops]}]
set y [expr {$centre_y / [llength $block_flops]}]
set order {}
set left $new_flops
while {[llength $left] > 0} {
    set best ""
    set best_distance 1e30
    foreach flop $left {
        set distance [expr {abs($place_x($flop) - $x) + abs($place_y($flop) - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set x $place_x($best)
    set y $place_y($best)
}

array set segment_after {}
set start 0
foreach chain $target_chains {
    if {$share($chain) == 0} {
        continue
    }
    set segment [lrange $order $start [expr {$start + $share($chain) - 1}]]
    incr start $share($chain)
    set first [lindex $segment 0]
    set anchor [nearest $place_x($first) $place_y($first) $anchors($chain)]
    set follower [$block findInst [lindex $next_of([plain_name $anchor]) 1]]

    # The follower's scan input net, with any hold buffers on it, now feeds
    # the segment's first flop; its last flop feeds the follower.
    set entry_net [pin_net $follower $SCAN_IN_PIN]
    set previous $entry_net
    foreach flop $segment {
        connect_pin $flop $SCAN_IN_PIN $previous
        set previous [pin_net $flop QN]
    }
    connect_pin $follower $SCAN_IN_PIN $previous
    lappend scan_nets $entry_net $previous
    set segment_after([plain_name $anchor]) $segment
    puts "eco1: [llength $segment] flops enter chain $chain after [plain_name $anchor],\
        which grows from $chain_length($chain) to [expr {$chain_length($chain) + [llength $segment]}] elements"
}

set chain_out [open $out_dir/scan_chains.txt w]
set position 0
set current_chain ""
foreach line $chain_lines {
    if {[string match "#*" $line] || [llength $line] < 5} {
        puts $chain_out $line
        continue
    }
    lassign $line chain old_position kind name clock
    if {$chain ne $current_chain} {
        set current_chain $chain
        set position 0
    }
    puts $chain_out "$chain $position $kind $name $clock"
    incr position
    if {[info exists segment_after($name)]} {
        foreach flop $segment_after($name) {
            puts $chain_out "$chain $position flop [plain_name $flop] $scan_shift_clock"
            incr position
        }
    }
}
close $chain_out

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[info exists start_status([$inst getName])] && ![[$inst getMaster] isBlock]} {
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
check_placement -verbose -report_file_name $report_dir/eco1_check_placement.txt

set moved 0
foreach inst $new_cells {
    lassign [inst_xy $inst] x y
    set distance [expr {abs($x - $place_x($inst)) + abs($y - $place_y($inst))}]
    if {$distance > $moved} {
        set moved $distance
    }
}
puts [format "eco1: new cells legalized, largest move from target %.1f um" [to_um $moved]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net with a new or moved pin loses its wires and is routed again.
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
            lappend touched $net
        }
    }
}
foreach bit [array names read_data_flop] {
    lappend touched [pin_net $read_data_flop($bit) D]
}
lappend touched {*}$scan_nets
set touched [lsort -unique $touched]
set destroyed 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco1: [llength $touched] nets touched, $destroyed of them had wires"

global_route -end_incremental -congestion_report_file $report_dir/eco1_groute_congestion.rpt

set fillers {}
foreach flavour $VT_FLAVOURS {
    foreach cell $FILL_CELLS {
        lappend fillers [regsub {_R$} $cell _$flavour]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/eco1_route_check_placement.txt

set_thread_count $route_threads
route_details $report_dir/eco1_route_drc.rpt
set_thread_count $threads

check_antennas -report_file $report_dir/antenna_eco1.txt
write_checkpoint_files 5_route

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The constraints are read again on the edited netlist. Their register pin
# lists were taken before the new flops existed, so the shift mode's hold
# exceptions missed the new D pins and their hclk paths read about 30 ps
# short. This comes before read_spef, as in a fresh session, because the
# port budgets take their reference pin from the clock arrival at read time.
read_mode_constraints {func shift}

extract_parasitics -ext_model_file $RCX_RULES
write_spef $out_dir/5_route.spef
read_spef $out_dir/5_route.spef
report_timing_summary route
