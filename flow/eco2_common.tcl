# ============================================================================
# eco2_common.tcl
# Scenes, cell classes and recovery passes of ECO 2
# ============================================================================

set eco2_corners [list slow $SLOW_LIB_FILES typical $TYPICAL_LIB_FILES fast $FAST_LIB_FILES]
set eco2_scenes  {func_slow func_typical func_fast shift_slow shift_typical shift_fast}
set setup_scenes {func_slow shift_slow}

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# Every corner and mode that sign-off times. With parasitics named per
# corner (the sign-off extraction), each scene takes its own file; without,
# one extraction serves all scenes.
proc load_eco2_scenes {odb {spef_dir ""}} {
    if {![file exists $odb]} {
        error "eco2: missing database $odb"
    }
    define_corners slow typical fast
    foreach {corner libs} $::eco2_corners {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    set ::clock_tree_built 1
    if {$spef_dir ne ""} {
        foreach {corner file} {slow SS.spef typical TT.spef fast FF.spef} {
            if {![file exists $spef_dir/$file]} {
                error "eco2: missing parasitics $spef_dir/$file"
            }
            read_spef -name signoff_$corner $spef_dir/$file
        }
    }
    foreach mode {func shift} {
        read_sdc -mode $mode [expr {$mode eq "func" ? $::sdc_file : $::shift_sdc_file}]
        foreach {corner libs} $::eco2_corners {
            if {$spef_dir ne ""} {
                define_scene ${mode}_$corner -mode $mode -liberty $libs -spef signoff_$corner
            } else {
                define_scene ${mode}_$corner -mode $mode -liberty $libs
            }
        }
    }
}

proc scene_slack {scene delay} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $delay] * 1e12}]
}

# Worst setup over the setup scenes and worst hold over all six, in ps
proc worst_slacks {} {
    set setup 1e30
    foreach scene $::setup_scenes {
        set setup [expr {min($setup, [scene_slack $scene max])}]
    }
    set hold 1e30
    foreach scene $::eco2_scenes {
        set hold [expr {min($hold, [scene_slack $scene min])}]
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

proc scene_table {handle label} {
    foreach scene $::eco2_scenes {
        puts $handle [format "%-10s %-14s setup %9.2f ps  hold %8.2f ps" $label $scene \
            [scene_slack $scene max] [scene_slack $scene min]]
    }
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

proc odb_master {inst} {
    return [[$inst getMaster] getName]
}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        return $flavour
    }
    return ""
}

proc cell_class {name master} {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        return fill
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        return hold
    } elseif {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} {
        return sequential
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        return buffer
    } elseif {[string match TIE* $master]} {
        return tie
    } elseif {[vt_of $master] eq ""} {
        return macro
    }
    return logic
}

# Cells of the clock networks: buffers, inverters and gates from the clock
# ports down to the sinks
proc clock_network_cells {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach clock {clk hclk} {
        set queue [list [[$block findBTerm $clock] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [odb_master $inst]
                set pin [[$iterm getMTerm] getName]
                if {![regexp {^(BUF|INV|CKINV|CKBUF)} $master] && !([string match ICG* $master] && $pin eq "CLK")} {
                    continue
                }
                if {[dict exists $found [$inst getName]]} {
                    continue
                }
                dict set found [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Slack through a cell
# ----------------------------------------------------------------------------

# Worst setup slack, in ps, of the paths through any signal pin of a cell
proc cell_setup_slack {inst_name} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
        set direction [get_property $pin direction]
        if {$direction ne "input" && $direction ne "output"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

proc cell_hold_slack {inst_name} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
        set direction [get_property $pin direction]
        if {$direction ne "input" && $direction ne "output"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Drive of an ASAP7 cell name: x1p5 is 1.5, xp33 is 0.33; a trailing f
# (a variant with more fingers) ranks just above its plain size.
proc split_size {master} {
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base size finger flavour]} {
        return ""
    }
    if {[string match p* $size]} {
        set value [expr {double("0.[string range $size 1 end]")}]
    } else {
        set value [expr {double([string map {p .} $size])}]
    }
    if {$finger ne ""} {
        set value [expr {$value + 0.01}]
    }
    return [list ${base}_$flavour $value]
}

# Family of each master in the loaded libraries, by drive
proc size_families {} {
    set families [dict create]
    foreach lib [get_libs *] {
        foreach cell [get_lib_cells -quiet [get_name $lib]/*] {
            set name [get_name $cell]
            set parsed [split_size $name]
            if {$parsed eq ""} {
                continue
            }
            lassign $parsed family value
            if {[dict exists $families $family] && $name in [dict keys [dict get $families $family]]} {
                continue
            }
            dict set families $family $name $value
        }
    }
    return $families
}

# The next smaller master of the same family with the same pins, or ""
proc one_size_down {master families} {
    set parsed [split_size $master]
    if {$parsed eq ""} {
        return ""
    }
    lassign $parsed family value
    set best ""
    set best_value -1
    dict for {name size} [dict get $families $family] {
        if {[is_dont_use $name]} {
            continue
        }
        if {$size < $value && $size > $best_value} {
            set best $name
            set best_value $size
        }
    }
    if {$best eq ""} {
        return ""
    }
    set pins_now [lsort [lmap pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {get_name $pin}]]
    set pins_new [lsort [lmap pin [get_lib_pins -of_objects [lindex [get_lib_cells */$best] 0]] {get_name $pin}]]
    if {$pins_now ne $pins_new} {
        return ""
    }
    return $best
}

proc is_dont_use {name} {
    foreach pattern [concat $::DONT_USE_CELLS $::SLVT_CELLS] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Cells off the clock networks with a smaller size of the same family and
# less area
proc size_candidates {clock_cells families} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [odb_master $inst]
        if {[dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
            continue
        }
        if {[cell_class $name $master] ni {logic buffer hold}} {
            continue
        }
        set smaller [one_size_down $master $families]
        if {$smaller ne "" && [master_area $smaller] < [master_area $master]} {
            lappend candidates [list $name $smaller]
        }
    }
    return $candidates
}

# LVT cells off the clock networks with an RVT twin
proc vt_candidates {clock_cells} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [odb_master $inst]
        if {[vt_of $master] ne "L" || [dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
            continue
        }
        if {[cell_class $name $master] ni {logic buffer hold}} {
            continue
        }
        set twin [regsub {_L$} $master _R]
        if {[[ord::get_db] findMaster $twin] ne "NULL" && ![is_dont_use $twin]} {
            lappend candidates [list $name $twin]
        }
    }
    return $candidates
}

# ----------------------------------------------------------------------------
# Swaps in batches
# ----------------------------------------------------------------------------

# Each candidate is {instance new_master}. Candidates are taken in order of
# falling slack, a batch at a time, each swap tried and kept only where the
# worst setup path through the cell stays at or above the floor. A batch
# is timed once; swaps that broke the floor are taken back, and the batch
# is timed again until none does, at most five times, so that a swap that
# only hurt together with another is also taken back.
proc swap_in_batches {candidates floor batch_size {check_limits 0}} {
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate inst_name new_master
        lappend ranked [list [cell_setup_slack $inst_name] $inst_name $new_master]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set kept {}
    set limits_before [limit_violations]
    for {set start 0} {$start < [llength $ranked]} {incr start $batch_size} {
        set batch {}
        foreach entry [lrange $ranked $start [expr {$start + $batch_size - 1}]] {
            lassign $entry slack inst_name new_master
            if {$slack < $floor} {
                continue
            }
            set cell [get_cells $inst_name]
            set old_master [get_property $cell ref_name]
            replace_cell $cell $new_master
            lappend batch [list $inst_name $old_master $new_master]
        }
        for {set round 0} {$round < 5 && [llength $batch] > 0} {incr round} {
            set back {}
            set stay {}
            foreach swap $batch {
                lassign $swap inst_name old_master new_master
                if {[cell_setup_slack $inst_name] < $floor} {
                    lappend back $swap
                } else {
                    lappend stay $swap
                }
            }
            if {$check_limits && [limit_violations] > $limits_before} {
                set broken [limit_breakers $stay]
                set stay {}
                foreach swap $batch {
                    if {[lindex $swap 0] in $broken && $swap ni $back} {
                        lappend back $swap
                    } elseif {$swap ni $back} {
                        lappend stay $swap
                    }
                }
            }
            foreach swap $back {
                lassign $swap inst_name old_master new_master
                replace_cell [get_cells $inst_name] $old_master
            }
            set batch $stay
            if {[llength $back] == 0} {
                break
            }
        }
        lappend kept {*}$batch
    }
    return $kept
}

# Swapped cells whose own output, or a pin it drives, now breaks a slew,
# capacitance or fanout limit
proc limit_breakers {swaps} {
    set report [limit_violator_pins]
    set broken {}
    foreach swap $swaps {
        set inst_name [lindex $swap 0]
        foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
            set names [list [get_full_name $pin]]
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                lappend names [get_full_name $load]
            }
            foreach name $names {
                if {[dict exists $report $name]} {
                    lappend broken $inst_name
                    break
                }
            }
        }
    }
    return [lsort -unique $broken]
}

# Pins named in the slew, capacitance and fanout violator reports
proc limit_violator_pins {} {
    set found [dict create]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] >= 4 && [lindex $words end] eq "(VIOLATED)"} {
            dict set found [lindex $words 0] 1
        }
    }
    return $found
}
