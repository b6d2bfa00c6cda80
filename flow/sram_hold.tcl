# ============================================================================
# sram_hold.tcl
# Hold delay on the branches ahead of each SRAM input select
# ============================================================================

# An SRAM input is driven by the select of its request sources. A delay cell
# at the pin would sit on every branch, the arbitration path included, so
# the delay goes on the select's inputs whose hold path is short and whose
# setup path has room for it: the write-buffer, fill and flush rows. The
# pin nets are then kept from the general hold repair.

proc sram_input_pins {} {
    set pins {}
    foreach inst [sram_insts] {
        set name [$inst getName]
        foreach pattern {addr_in* ce_in we_in wd_in*} {
            foreach pin [get_pins -quiet $name/$pattern] {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Worst slack of one kind over the given scenes, through and to pins
proc worst_slack_over {delay scenes options} {
    set worst 1e30
    foreach scene $scenes {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack \
            -scenes $scene {*}$options]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# The select that drives an SRAM pin, through buffers and inverters that
# drive one pin each, or nothing where a register or a shared net drives it
proc pin_select {pin} {
    set load $pin
    while 1 {
        set net [get_nets -quiet -of_objects $load]
        if {$net eq ""} {
            return ""
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] != 1 || [llength $drivers] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $drivers]
        set master [get_property $cell ref_name]
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG|HB)} $master]} {
            return ""
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return $cell
        }
        set load [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Delay cell for a needed delay in ps at FF
proc branch_delay_cell {needed} {
    foreach {limit base} {12 HB1xp67 22 HB2xp67 32 HB3xp67 1e9 HB4xp67} {
        if {$needed <= $limit} {
            break
        }
    }
    return [lsearch -inline -glob $::HOLD_CELLS ${base}_*]
}

proc repair_sram_input_hold {margin setup_room rounds report_file {parasitics placement}} {
    set hold_scenes  {func_fast shift_fast}
    set setup_scenes {func_slow}
    set handle [open $report_file w]
    puts $handle "SRAM input hold on select branches, margin $margin ps, setup room $setup_room ps"
    set added 0
    set skipped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set count 0
        foreach pin [sram_input_pins] {
            set pin_name [get_full_name $pin]
            set slack [worst_slack_over min $hold_scenes [list -to $pin]]
            if {$slack >= $margin} {
                continue
            }
            set select [pin_select $pin]
            if {$select eq ""} {
                continue
            }
            foreach input [get_pins -of_objects $select -filter "direction == input"] {
                set through [list -through $input -to $pin]
                set hold [worst_slack_over min $hold_scenes $through]
                if {$hold >= $margin} {
                    continue
                }
                set needed [expr {$margin - $hold}]
                set setup [worst_slack_over max $setup_scenes $through]
                set input_name [get_full_name $input]
                if {$setup < $setup_room + 3.0 * $needed} {
                    dict set skipped $input_name [format "hold %.1f setup %.1f" $hold $setup]
                    continue
                }
                set cell [branch_delay_cell $needed]
                set box [[[odb::get_block] findInst [get_full_name $select]] getBBox]
                set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
                insert_buffer -buffer_cell $cell -load_pins [list $input] -location [list $x $y] \
                    -buffer_name hold_branch_ -net_name hold_branch_net_
                puts $handle [format "round %d  %-8s %-44s hold %7.1f  setup %7.1f  %s" \
                    $round $cell $input_name $hold $setup $pin_name]
                incr count
            }
        }
        incr added $count
        if {$count == 0} {
            break
        }
        detailed_placement
        estimate_parasitics -$parasitics
    }
    dict for {name text} $skipped {
        puts $handle "skipped  $name  $text"
    }
    puts $handle "$added delay cells added, [dict size $skipped] branches left for lack of setup room"
    close $handle
    return $added
}

# A setup repair may also pad hold, and so put buffers on an SRAM pin's
# net. Those named as hold buffers are taken out, so that the branch repair
# puts the delay ahead of the select instead.
proc remove_sram_pin_hold_buffers {} {
    set removed {}
    foreach pin [sram_input_pins] {
        set load $pin
        while 1 {
            set net [get_nets -quiet -of_objects $load]
            if {$net eq ""} {
                break
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $loads] != 1 || [llength $drivers] != 1} {
                break
            }
            set cell [get_cells -of_objects $drivers]
            if {![string match hold* [get_full_name $cell]] || ![regexp {^BUF} [get_property $cell ref_name]]} {
                break
            }
            lappend removed [get_full_name $cell]
            set load [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    # An empty list would take out every buffer
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
    }
    return [llength $removed]
}

# The nets from a select to its SRAM pin are kept from later hold repair.
# A pin whose net is shared, or driven by a register, keeps its own net too,
# since a delay cell there would also sit on the arbitration path.
proc keep_sram_pin_nets {} {
    set kept 0
    foreach pin [sram_input_pins] {
        set_dont_touch [get_nets -of_objects $pin]
        set select [pin_select $pin]
        if {$select eq ""} {
            continue
        }
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $select -filter "direction == output"]]
        incr kept
    }
    return $kept
}
