# ============================================================================
# path_classes.tcl
# Worst setup path of each path class
# ============================================================================

# Classes of the two cycles that cannot be pipelined, and the others that
# bound the clock. Each class is a pair of -from and -to filters; an empty
# filter means any. Sourced by a stage after its timing is loaded.
proc path_class_filters {} {
    set srams    [lmap inst [sram_insts] {$inst getName}]
    set address  {}
    set control  {}
    set data     {}
    set clocks   {}
    foreach name $srams {
        lappend address [get_pins $name/addr_in*]
        lappend control [get_pins [list $name/ce_in $name/we_in]]
        lappend data    [get_pins $name/wd_in*]
        lappend clocks  [get_pins $name/clk]
    }
    set gates [get_pins -hierarchical -filter "lib_pin_name == ENA" *]
    set state [get_cells -hierarchical *u_line_state.*]
    return [list \
        sram_address   {}                       [concat {*}$address] \
        sram_control   {}                       [concat {*}$control] \
        sram_data      {}                       [concat {*}$data] \
        sram_return    [concat {*}$clocks]      {} \
        gate_enable    {}                       $gates \
        line_state     $state                   {} \
        input_port     [all_inputs]             {} \
        output_port    {}                       [all_outputs]]
}

# One line per class: worst slack, data arrival, hold cells on the path,
# and its start and end
proc report_path_classes {file {scene ""}} {
    set handle [open $file w]
    puts $handle [format "%-13s %9s %9s %5s  %s" class slack arrival hold "startpoint -> endpoint"]
    foreach {class from to} [path_class_filters] {
        set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $from]} {
            lappend options -from $from
        }
        if {[llength $to]} {
            lappend options -to $to
        }
        if {$scene ne "" && ![catch {sta::find_scene $scene} found] && $found ne "NULL" && $found ne ""} {
            lappend options -scenes $scene
        }
        set paths [find_timing_paths {*}$options]
        if {[llength $paths] == 0} {
            puts $handle [format "%-13s %9s" $class "no path"]
            continue
        }
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set hold_cells 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"
                && [regexp {^hold} [get_full_name [get_cells -of_objects $pin]]]} {
                incr hold_cells
            }
        }
        puts $handle [format "%-13s %9.1f %9.1f %5d  %s -> %s" $class \
            [get_property $path slack] \
            [get_property $path arrival] $hold_cells $start $end]
    }
    close $handle
}
