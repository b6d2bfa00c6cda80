# ============================================================================
# views.tcl
# Liberty timing model of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

# One corner and mode a session, because with several corners loaded the
# fast model takes the slow clock-to-output delays.
set view_corner [setting VIEW_KIND SS]
set view_mode   [setting VIEW_MODE func]
set view_dir    [setting VIEW_DIR  $root_dir/build/views]
set view_name   ${top}_${view_mode}_$view_corner
set final_odb   $out_dir/$top.final.odb
set spef_file   [setting VIEW_SPEF $out_dir/5_route.spef]

switch -- $view_corner {
    SS      { set libs $SLOW_LIB_FILES }
    TT      { set libs $TYPICAL_LIB_FILES }
    FF      { set libs $FAST_LIB_FILES }
    default { error "views: unknown corner $view_corner" }
}
if {$view_mode ni {func shift}} {
    error "views: unknown mode $view_mode"
}
file mkdir $view_dir $view_dir/work $view_dir/reports

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------

# The mode's SDC without set_driving_cell, which would add the driver's delay
# to every arc and hide hold at the top. Sessions of one mode run side by
# side, so the copy is written under its own name and then renamed.
set mode_sdc  [expr {$view_mode eq "func" ? $sdc_file : $shift_sdc_file}]
set model_sdc $view_dir/work/$top.$view_mode.model.sdc
set handle [open $mode_sdc r]
set mode_lines [split [read $handle] \n]
close $handle
set scratch_sdc $model_sdc.$view_corner.[pid]
set handle [open $scratch_sdc w]
puts -nonewline $handle [join [lsearch -all -inline -not -regexp $mode_lines {^\s*set_driving_cell}] \n]
close $handle
file rename -force $scratch_sdc $model_sdc

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

foreach lib $libs {
    read_liberty $lib
}
read_db $final_odb
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a pin, in ps
proc clock_edge_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "views: no rising $clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Rising-edge registers, with SRAMs and clock gates left out. The SRAM view
# has no macro attribute, so blocks are found by their LEF class.
proc register_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend found $pin
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Insertion delay report
# ----------------------------------------------------------------------------

set insertion_rpt $view_dir/reports/insertion_${view_mode}_$view_corner.rpt
set handle [open $insertion_rpt w]
puts $handle "Insertion delay at the register clock pins, ps, mode $view_mode, corner $view_corner"
puts $handle "Latency is midway between the early and late arrival, derates included.\n"
puts $handle [format "%-6s %6s %8s %8s %8s %8s %10s %10s" clock pins min mean max skew early_min late_max]
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set midway {}
    set earliest 1e9
    set latest -1e9
    foreach pin [register_clock_pins $clock] {
        lassign [clock_edge_arrival $clock $pin] early late
        lappend midway [expr {($early + $late) / 2.0}]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    set low  [tcl::mathfunc::min {*}$midway]
    set high [tcl::mathfunc::max {*}$midway]
    set mean [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
    set line [format "%-6s %6d %8.2f %8.2f %8.2f %8.2f %10.2f %10.2f" $clock [llength $midway] \
        $low $mean $high [expr {$high - $low}] $earliest $latest]
    puts $handle $line
    puts "views: insertion $view_mode $view_corner $line"
}
close $handle

# ----------------------------------------------------------------------------
# Port budgets from the clock pin
# ----------------------------------------------------------------------------

# The mode's budgets count from the clock arrival at a reference register
# near the mean, the model's arcs from the clock pin. Launch takes the late
# arrival and capture the early one, as the routed block is timed. Each
# output also gets back the reconvergence credit that the block takes
# against the reference register, which the model cannot carry.
set credits {}
foreach port [all_outputs] {
    dict set credits [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}
sta::set_crpr_enabled 0
foreach port [all_outputs] {
    set credit {}
    foreach with [dict get $credits [get_full_name $port]] without \
            [list [get_property $port slack_max] [get_property $port slack_min]] {
        lappend credit [expr {[string is double -strict $with] && [string is double -strict $without] \
            && abs($with) < 1e20 ? $with - $without : 0.0}]
    }
    dict set credits [get_full_name $port] $credit
}
sta::set_crpr_enabled 1

set written_sdc $view_dir/work/$view_name.written.sdc
write_sdc $written_sdc
set handle [open $written_sdc r]
set written_lines [split [read $handle] \n]
close $handle
file delete $written_sdc

set offsets {}
set delay_groups {}
set kept_lines {}
set dropped_lines {}
foreach line $written_lines {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(.+)\}\]$} \
            $line -> direction value clock options port]} {
        set shift 0.0
        set side [string trim [regsub -all {\-add_delay|\-reference_pin \[get_pins \{.+\}\]} $options ""]]
        if {[regexp {\-reference_pin \[get_pins \{(.+)\}\]} $options -> reference]} {
            if {$side ni {-min -max}} {
                error "views: give -min and -max apart in $line"
            }
            if {![dict exists $offsets $clock]} {
                dict set offsets $clock [list $reference {*}[clock_edge_arrival $clock [get_pins $reference]]]
            }
            lassign [dict get $offsets $clock] reference early late
            switch -- $direction$side {
                input-max  { set shift $late }
                input-min  { set shift $early }
                output-max { set shift [expr {-$early - [lindex [dict get $credits $port] 0]}] }
                output-min { set shift [expr {-$late + [lindex [dict get $credits $port] 1]}] }
            }
        }
        set key [list $direction $clock $side [format %.2f [expr {$value + $shift}]] [format %.0f $value]]
        dict lappend delay_groups $key $port
    } elseif {[regexp {^set_load (.+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
        dict lappend delay_groups [list load $load] $port
    } elseif {[regexp {^#|^current_design|^$} $line]} {
        continue
    } else {
        lappend kept_lines $line
    }
}

# Exceptions written over several lines are joined, and those naming pins
# inside the block are dropped: the wrapper has no such pins.
set commands {}
set command ""
foreach line $kept_lines {
    append command [string trimright $line "\\"]
    if {[string index $line end] ne "\\"} {
        lappend commands [regsub -all {\s+} $command " "]
        set command ""
    }
}

set budget_sdc $view_dir/$view_name.budgets.sdc
set handle [open $budget_sdc w]
puts $handle "# [string repeat = 76]"
puts $handle "# $view_name.budgets.sdc"
puts $handle "# Port budgets of the $view_corner model, from the clock pins"
puts $handle "# [string repeat = 76]\n"
puts $handle "# Budgets moved from the reference register to the clock pin (ps)"
puts $handle [format "# %-6s %-58s %8s %8s" clock reference early late]
dict for {clock entry} $offsets {
    lassign $entry reference early late
    puts $handle [format "# %-6s %-58s %8.2f %8.2f" $clock $reference $early $late]
}
puts $handle "# Inputs add the late arrival to -max and the early one to -min. Outputs"
puts $handle "# take the early arrival from -max and the late one from -min, each less"
puts $handle "# the block's reconvergence credit against the reference register."
puts $handle "\n# The model's setup and hold arcs carry the block's derates and its"
puts $handle "# clock-to-output arcs none, so the derates below act on those arcs alone."
puts $handle "\n# [string repeat - 76]\n# Clocks, test controls and exceptions\n# [string repeat - 76]\n"
foreach command $commands {
    if {[regexp {get_pins|get_cells|get_lib_cells|\-through} $command]} {
        lappend dropped_lines $command
        continue
    }
    puts $handle $command
}
foreach command $dropped_lines {
    puts $handle "# not applicable at the pins: $command"
}
puts $handle "\n# [string repeat - 76]\n# Loads\n# [string repeat - 76]\n"
dict for {key ports} $delay_groups {
    if {[lindex $key 0] eq "load"} {
        puts $handle "set_load [lindex $key 1] \[get_ports {[lsort -dictionary $ports]}\]"
    }
}
puts $handle "\n# [string repeat - 76]\n# Port delays\n# [string repeat - 76]\n"
foreach key [lsort -index 1 [lsort -index 0 [dict keys $delay_groups]]] {
    if {[lindex $key 0] eq "load"} {
        continue
    }
    lassign $key direction clock side value budget
    puts $handle "# budget $budget ps"
    puts $handle "set_${direction}_delay $value -clock $clock [string trim "$side -add_delay"] \[get_ports {[lsort -dictionary [dict get $delay_groups $key]]}\]"
}
close $handle
puts "views: budgets $budget_sdc"

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name $view_name -cell_name $top $view_dir/$view_name.lib
puts "views: model $view_dir/$view_name.lib"
