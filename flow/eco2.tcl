# ============================================================================
# eco2.tcl
# ECO 2 hold buffer, size and threshold voltage recovery
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/eco2_common.tcl

set start_odb     [setting ECO_START_ODB $root_dir/build/eco1/pnr/naknek_spm.final.odb]
set start_chains  [setting ECO_START_CHAINS $root_dir/build/eco1/pnr/scan_chains.txt]
set passes        [setting ECO2_PASSES "hold size vt"]
set route_threads [setting ROUTE_THREADS 8]

set setup_floor   $setup_margin(route)
set hold_floor    $hold_margin(route)
set max_rounds    4

foreach path [list $start_odb $start_chains] {
    if {![file exists $path]} {
        error "eco2: missing input $path"
    }
}

load_eco2_scenes $start_odb
source $LAYER_RC_TCL
set_dont_use [concat $DONT_USE_CELLS $SLVT_CELLS]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc route_details {drc_report} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

source_hooks

# The passes run in this order. Hold chains go first, on routed wires,
# since each removal must be timed with its chain out at every corner, and
# it gives setup slack back. Sizes follow, since a smaller cell moves its
# pins and needs its nets routed again; it slows paths, which helps hold.
# Threshold swaps come last: they move no wire, so they are judged on the
# final extraction and take whatever setup slack is left.
set block  [ord::get_db_block]
set report [open $report_dir/eco2.txt w]
fconfigure $report -buffering line

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

array set start_master {}
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [odb_master $inst]
}
set clock_cells [clock_network_cells]
file copy -force $start_chains $out_dir/scan_chains.txt

# Fill stays in place for every extraction, since it adds capacitance to
# the wires above it. Each edit takes it out and lays it again before
# routing; gaps that the edit left alone get the same fill cells under the
# same names.
set fillers {}
foreach flavour $VT_FLAVOURS {
    foreach cell $FILL_CELLS {
        lappend fillers [regsub {_R$} $cell _$flavour]
    }
}

proc begin_edit {} {
    global_route -start_incremental
    remove_fillers
}

proc extract_and_time {stem} {
    extract_parasitics -ext_model_file $::RCX_RULES
    write_spef $::out_dir/$stem.spef
    read_spef $::out_dir/$stem.spef
    return [worst_slacks]
}

# Nets whose pins changed lose their wires and are routed again
set rerouted [dict create]
proc reroute {nets stem} {
    filler_placement $::fillers
    global_connect
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
        dict set ::rerouted [$net getName] 1
    }
    global_route -end_incremental -congestion_report_file $::report_dir/${stem}_congestion.rpt
    set_thread_count $::route_threads
    route_details $::report_dir/${stem}_drc.rpt
    set_thread_count $::threads
}

# Violations that the router left: the nets and cells it names, and the box
proc drc_markers {file} {
    set markers {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set names {}
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^(net|inst):(.+)$} $source -> kind name]} {
                    lappend names $kind $name
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list $names $x1 $y1 $x2 $y2]
        }
    }
    close $handle
    return $markers
}

extract_and_time eco2_start
scene_table $report start
lassign [worst_slacks] setup hold
puts $report [format "start      setup %8.2f ps  hold %8.2f ps  limit violations %d" $setup $hold [limit_violations]]

# Failing paths at the floors: hold in every scene, setup in the setup
# scenes. Each is its list of pin names, its scene and its slack in ps.
proc failing_paths {} {
    set paths {}
    foreach {delay scenes floor} [list min $::eco2_scenes $::hold_floor max $::setup_scenes $::setup_floor] {
        foreach scene $scenes {
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $floor \
                             -group_path_count 100000 -endpoint_path_count 1] {
                set pins {}
                foreach point [$end points] {
                    lappend pins [get_full_name [$point pin]]
                }
                lappend paths [list $pins $scene [format %.2f [expr {[$end slack] * 1e12}]]]
            }
        }
    }
    return $paths
}

# ----------------------------------------------------------------------------
# Hold buffer chains
# ----------------------------------------------------------------------------

proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "eco2: [$inst getName] has no input"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco2: [$inst getName] has no output"
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Class of a chain by the worst hold path at FF through its last buffer,
# as the buffer census classes them: a path to an SRAM pin, to a scan
# input, from an input port, or between flops
proc chain_class {inst} {
    set pin [get_pins [$inst getName]/[[[output_iterm $inst] getMTerm] getName]]
    set ends [find_timing_paths -through $pin -path_delay min -scenes func_fast -group_path_count 1]
    if {[llength $ends] == 0} {
        set ends [find_timing_paths -through $pin -path_delay min -scenes shift_fast -group_path_count 1]
    }
    if {[llength $ends] == 0} {
        return flop
    }
    set end [lindex $ends 0]
    set end_pin [$end pin]
    if {![get_property $end_pin is_port]} {
        set end_cell [get_property [get_property $end_pin instance] ref_name]
        if {$end_cell eq $::MACRO_NAME} {
            return sram
        }
        if {[get_property $end_pin lib_pin_name] eq $::SCAN_IN_PIN} {
            return scan
        }
    }
    if {[get_property [$end startpoint] is_port]} {
        return port
    }
    return flop
}

# A chain is a run of hold buffers, each driving only the next, from a
# driver that is no such run's member to loads that hold no hold buffer.
# Runs that branch into other hold buffers are left as they are.
proc hold_chains {} {
    set chains {}
    set branching 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_hold_buffer $inst]} {
            continue
        }
        set in_net [[input_iterm $inst] getNet]
        set driver [net_driver $in_net]
        if {$driver ne "" && [is_hold_buffer [$driver getInst]] && [llength [input_loads $in_net]] == 1} {
            continue
        }
        set buffers [list $inst]
        set net [[output_iterm $inst] getNet]
        while {[llength [input_loads $net]] == 1 && [llength [$net getBTerms]] == 0
               && [is_hold_buffer [[lindex [input_loads $net] 0] getInst]]} {
            set next [[lindex [input_loads $net] 0] getInst]
            lappend buffers $next
            set net [[output_iterm $next] getNet]
        }
        set sinks [input_loads $net]
        set hold_sink 0
        foreach sink $sinks {
            if {[is_hold_buffer [$sink getInst]]} {
                set hold_sink 1
            }
        }
        if {$hold_sink || [llength [$net getBTerms]] > 0 || [llength $sinks] == 0} {
            incr branching [llength $buffers]
            continue
        }
        lappend chains [dict create buffers $buffers class [chain_class [lindex $buffers end]]]
    }
    return [list $chains $branching]
}

# Takes a chain out: its loads move to the net that feeds it. What is
# needed to put it back exactly is returned.
proc remove_chain {buffers} {
    set block [ord::get_db_block]
    set in_net [[input_iterm [lindex $buffers 0]] getNet]
    set out_net [[output_iterm [lindex $buffers end]] getNet]
    set sinks {}
    foreach sink [input_loads $out_net] {
        lappend sinks [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
        $sink disconnect
        $sink connect $in_net
    }
    set cells {}
    set nets {}
    foreach inst $buffers {
        set out [[output_iterm $inst] getNet]
        lassign [$inst getLocation] x y
        lappend cells [list [$inst getName] [odb_master $inst] $x $y [$inst getOrient] \
            [$inst getPlacementStatus] [[[input_iterm $inst] getMTerm] getName] [[[output_iterm $inst] getMTerm] getName]]
        lappend nets $out
    }
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    set net_names {}
    foreach net $nets {
        lappend net_names [$net getName]
        odb::dbNet_destroy $net
    }
    set nets $net_names
    return [dict create in_net [$in_net getName] cells $cells nets $nets sinks $sinks]
}

# Puts a chain back with the same cells, names, places and nets
proc restore_chain {record} {
    set block [ord::get_db_block]
    set previous [$block findNet [dict get $record in_net]]
    set touched [list $previous]
    foreach cell [dict get $record cells] net_name [dict get $record nets] {
        lassign $cell name master x y orient status in_pin out_pin
        set inst [odb::dbInst_create $block [master_of $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        set net [odb::dbNet_create $block $net_name]
        [$inst findITerm $in_pin] connect $previous
        [$inst findITerm $out_pin] connect $net
        lappend touched $net
        set previous $net
    }
    foreach sink [dict get $record sinks] {
        lassign $sink inst_name pin
        set iterm [[$block findInst $inst_name] findITerm $pin]
        $iterm disconnect
        $iterm connect $previous
    }
    return $touched
}

# Removes the chains of one class, routes, times with the chains out, and
# puts back each chain that a failing path passes through, until no
# failing path passes through a removed chain.
set removed [dict create]
set sink_chain [dict create]
set next_chain 0
proc hold_pass {class chains} {
    global removed sink_chain next_chain
    set block [ord::get_db_block]
    set ids {}
    begin_edit
    set touched {}
    foreach chain $chains {
        if {[dict get $chain class] ne $class && !($class eq "other" && [dict get $chain class] ne "sram")} {
            continue
        }
        set id [incr next_chain]
        set record [remove_chain [dict get $chain buffers]]
        dict set removed $id $record
        lappend ids $id
        foreach sink [dict get $record sinks] {
            dict set sink_chain [string map {\\ {}} [join $sink /]] $id
        }
        lappend touched [$block findNet [dict get $record in_net]]
    }
    set buffers 0
    foreach id $ids {
        incr buffers [llength [dict get $removed $id cells]]
    }
    puts $::report [format "%-6s round 0  %4d chains (%4d buffers) taken out" $class [llength $ids] $buffers]
    reroute [lsort -unique $touched] eco2_${class}_0

    for {set round 1} {$round <= $::max_rounds} {incr round} {
        lassign [extract_and_time eco2_${class}_$round] setup hold
        set back {}
        set unexplained 0
        foreach failing [failing_paths] {
            lassign $failing path scene slack
            set found 0
            foreach pin $path {
                if {[dict exists $sink_chain $pin]} {
                    set id [dict get $sink_chain $pin]
                    if {[dict exists $removed $id]} {
                        lappend back $id
                        set found 1
                    }
                }
            }
            if {!$found} {
                incr unexplained
                puts $::report "       not through a removed chain: [lindex $path end] in $scene, $slack ps"
            }
        }
        set back [lsort -unique $back]
        puts $::report [format "%-6s round %d  setup %8.2f ps  hold %8.2f ps  %4d chains fail and go back, %d failing paths through no removed chain" \
            $class $round $setup $hold [llength $back] $unexplained]
        if {[llength $back] == 0} {
            break
        }
        if {$round == $::max_rounds} {
            puts $::report "$class: no convergence in $::max_rounds rounds, the last chains that fail are put back"
        }
        begin_edit
        set touched {}
        foreach id $back {
            lappend touched {*}[restore_chain [dict get $removed $id]]
            dict unset removed $id
        }
        reroute [lsort -unique $touched] eco2_${class}_r$round
        if {$round == $::max_rounds} {
            extract_and_time eco2_${class}_last
        }
    }

    set buffers 0
    set area 0.0
    set kept 0
    set handle [open $::report_dir/eco2_removed_$class.txt w]
    foreach id $ids {
        if {![dict exists $removed $id]} {
            continue
        }
        incr kept
        foreach cell [dict get $removed $id cells] {
            puts $handle "[lindex $cell 0] [lindex $cell 1]"
            set area [expr {$area + [master_area [lindex $cell 1]]}]
            incr buffers
        }
    }
    close $handle
    puts $::report [format "%-6s kept out: %4d chains, %4d buffers, %.2f um2" $class $kept $buffers $area]
    return $buffers
}

if {"hold" in $passes} {
    lassign [hold_chains] chains branching
    set counts [dict create]
    foreach chain $chains {
        dict incr counts [dict get $chain class]
    }
    puts $report "hold chains by class: $counts; $branching buffers in branching runs are left alone"
    hold_pass sram $chains
    lassign [hold_chains] chains branching
    hold_pass other $chains
}

# ----------------------------------------------------------------------------
# One size down
# ----------------------------------------------------------------------------

# Sizes are judged on the extraction with a guard for the new pin access,
# since the resized cells' nets are routed again.
set size_guard 5.0
set families [size_families]

# Cells within this distance of a violation that the router leaves, or
# named by it, go back to their old size, and their nets are routed again.
set marker_reach 1.0

proc resized_nets {inst_names} {
    set nets {}
    foreach inst_name $inst_names {
        foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

proc size_back {plains} {
    global size_record
    set names {}
    foreach plain $plains {
        lassign $size_record($plain) inst_name old_master
        replace_cell [get_cells $inst_name] $old_master
        unset size_record($plain)
        lappend names $inst_name
    }
    return $names
}

proc near_markers {markers} {
    global size_record
    set block [ord::get_db_block]
    set found {}
    set reach [to_dbu $::marker_reach]
    foreach plain [array names size_record] {
        set inst_name [lindex $size_record($plain) 0]
        set inst [$block findInst $inst_name]
        set box [$inst getBBox]
        set nets [lmap net [resized_nets [list $inst_name]] {$net getName}]
        foreach marker $markers {
            lassign $marker names x1 y1 x2 y2
            set hit 0
            foreach {kind name} $names {
                if {($kind eq "inst" && $name eq $inst_name) || ($kind eq "net" && $name in $nets)} {
                    set hit 1
                }
            }
            if {!$hit && [$box xMin] - $reach <= [to_dbu $x2] && [$box xMax] + $reach >= [to_dbu $x1]
                && [$box yMin] - $reach <= [to_dbu $y2] && [$box yMax] + $reach >= [to_dbu $y1]} {
                set hit 1
            }
            if {$hit} {
                lappend found $plain
                break
            }
        }
    }
    return $found
}

if {"size" in $passes} {
    set limits_start [limit_violations]
    begin_edit
    set candidates [size_candidates $clock_cells $families]
    set resized [swap_in_batches $candidates [expr {$setup_floor + $size_guard}] 500 1]
    puts $report [format "size   %d candidates, %d resized one size down" [llength $candidates] [llength $resized]]
    array set size_record {}
    set chains_restored 0
    set chains_back {}
    foreach swap $resized {
        lassign $swap inst_name old_master new_master
        set size_record([string map {\\ {}} $inst_name]) [list $inst_name $old_master]
    }
    reroute [resized_nets [lmap swap $resized {lindex $swap 0}]] eco2_size_0

    set stem eco2_size_0
    for {set round 1} {$round <= 2 * $max_rounds} {incr round} {
        set markers [drc_markers $report_dir/${stem}_drc.rpt]
        set chains_back {}
        if {[llength $markers] > 0} {
            set back [near_markers $markers]
            puts $report [format "size   round %d  %d routing violations, %d cells near them go back" $round [llength $markers] [llength $back]]
            if {[llength $back] == 0} {
                error "eco2: routing violations near no resized cell"
            }
        } else {
            lassign [extract_and_time eco2_size_$round] setup hold
            # A resized cell on a failing path, or loading a net of it, since
            # its smaller input also speeds the paths through its driver, goes
            # back. A removed hold chain on a failing path is put back too,
            # since rerouted neighbours also move hold by a few picoseconds.
            set back {}
            set chains_back {}
            set unexplained {}
            foreach failing [failing_paths] {
                lassign $failing path scene slack
                set before [expr {[llength $back] + [llength $chains_back]}]
                foreach pin $path {
                    set plain [file dirname $pin]
                    if {[info exists size_record($plain)]} {
                        lappend back $plain
                    }
                    if {[dict exists $sink_chain $pin] && [dict exists $removed [dict get $sink_chain $pin]]} {
                        lappend chains_back [dict get $sink_chain $pin]
                    }
                    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
                    if {[llength $sta_pin] == 0 || [get_property $sta_pin direction] ne "output"} {
                        continue
                    }
                    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $sta_pin] -filter "direction == input"] {
                        set plain [get_full_name [get_property $load instance]]
                        if {[info exists size_record($plain)]} {
                            lappend back $plain
                        }
                    }
                }
                if {[llength $back] + [llength $chains_back] == $before} {
                    lappend unexplained "[lindex $path end] in $scene, $slack ps"
                }
            }
            foreach line $unexplained {
                puts $report "       not through a resized cell, its driver or a removed chain: $line"
            }
            if {[limit_violations] > $limits_start} {
                set swaps {}
                foreach plain [array names size_record] {
                    lappend swaps [list [lindex $size_record($plain) 0]]
                }
                foreach inst_name [limit_breakers $swaps] {
                    lappend back [string map {\\ {}} $inst_name]
                }
            }
            set back [lsort -unique $back]
            set chains_back [lsort -unique $chains_back]
            puts $report [format "size   round %d  setup %8.2f ps  hold %8.2f ps  limit violations %d  %4d cells go back, %d hold chains" \
                $round $setup $hold [limit_violations] [llength $back] [llength $chains_back]]
            if {[llength $back] == 0 && [llength $chains_back] == 0} {
                break
            }
        }
        begin_edit
        set stem eco2_size_r$round
        set touched [resized_nets [size_back $back]]
        foreach id $chains_back {
            lappend touched {*}[restore_chain [dict get $removed $id]]
            dict unset removed $id
            incr chains_restored
        }
        set chains_back {}
        reroute [lsort -unique $touched] $stem
    }
    if {$round > 2 * $max_rounds} {
        error "eco2: the size pass did not converge in [expr {2 * $max_rounds}] rounds"
    }
    if {$chains_restored > 0} {
        puts $report "size   $chains_restored removed hold chains put back"
    }
    set area 0.0
    foreach plain [array names size_record] {
        lassign $size_record($plain) inst_name old_master
        set area [expr {$area + [master_area $old_master] - [master_area [get_property [get_cells $inst_name] ref_name]]}]
    }
    puts $report [format "size   kept: %d cells one size down, %.2f um2 less" [array size size_record] $area]
}

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

# LVT cells off the clock networks go to their RVT twins where the worst
# setup path through the cell stays at or above the floor. The twins share
# size and pins, so no wire moves and the extraction stays valid.
# The swaps keep a small guard above the floor, since the repair stage's
# fresh session reads setup up to about a picosecond apart.
set vt_guard 2.0

if {"vt" in $passes} {
    set candidates [vt_candidates $clock_cells]
    set swapped [swap_in_batches $candidates [expr {$setup_floor + $vt_guard}] 1000 1]
    puts $report [format "vt     %d LVT candidates, %d swapped to RVT" [llength $candidates] [llength $swapped]]
    lassign [worst_slacks] setup hold
    puts $report [format "vt     after: setup %8.2f ps  hold %8.2f ps  limit violations %d" $setup $hold [limit_violations]]
}

# ----------------------------------------------------------------------------
# Fill and checkpoint
# ----------------------------------------------------------------------------

# The passes leave fill laid and every net routed, so the last route has
# nothing to do unless a pass left a violation.
check_placement -verbose -report_file_name $report_dir/eco2_check_placement.txt

set_thread_count $route_threads
route_details $report_dir/eco2_route_drc.rpt
set_thread_count $threads
check_antennas -report_file $report_dir/antenna_eco2.txt

# Cells that the repair stage holds: every cell of the result
set held_out [open $out_dir/eco2_held_cells.txt w]
foreach inst [$block getInsts] {
    puts $held_out [$inst getName]
}
close $held_out

# Fill is laid again under the same names where it can, so it is left out
set removed_cells 0
set resized 0
foreach name [array names start_master] {
    if {[cell_class $name $start_master($name)] eq "fill"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        incr removed_cells
    } elseif {[odb_master $inst] ne $start_master($name)} {
        incr resized
    }
}
puts $report [format "result %d cells removed, %d resized, %d nets routed again" $removed_cells $resized [dict size $rerouted]]

write_checkpoint_files 5_route

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_and_time 5_route
scene_table $report end
lassign [worst_slacks] setup hold
puts $report [format "end        setup %8.2f ps  hold %8.2f ps  limit violations %d" $setup $hold [limit_violations]]
close $report
report_timing_summary route
