# ============================================================================
# buffer_census.tcl
# Hold buffers and clock-tree buffers of the routed block
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set chain_file  [setting CENSUS_CHAINS $out_dir/scan_chains.txt]
set spef_file   $out_dir/5_route.spef
set census_dir  $report_dir/buffer_census

foreach path [list $out_dir/5_route.odb $spef_file $chain_file] {
    if {![file exists $path]} {
        error "buffer_census: missing input $path"
    }
}
file mkdir $census_dir

load_corners $out_dir/5_route.odb
set ::clock_tree_built 1
read_mode_constraints {func shift}
read_spef $spef_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell helpers
# ----------------------------------------------------------------------------

proc is_buffer {master} {
    return [regexp {^(BUF|HB|CKBUF)} $master]
}

proc is_inverter {master} {
    return [regexp {^(INV|CKINV)} $master]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return [list none ""]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm]
        }
    }
    return $loads
}

# Origin of a cell from its name and master, as the flow's steps name them
proc cell_origin {name master} {
    if {[regexp {^hold[0-9]+$} $name]} {
        return hold_repair
    } elseif {[regexp {^hold_branch_[0-9]+$} $name]} {
        return hold_branch
    } elseif {[regexp {^rebuffer[0-9]+$} $name]} {
        return setup_repair
    } elseif {[regexp {^(load_slew|max_length|wire)[0-9]+$} $name]} {
        return design_repair
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        return port_buffer
    } elseif {[regexp {^(clkbuf_|sram_clock_buffer_)} $name]} {
        return clock_tree
    } elseif {[regexp {^scan_(en_|out_buf|lockup_)} $name]} {
        return scan_flow
    } elseif {[string match TIE* $master]} {
        return tie
    }
    return synthesis
}

# The general repair's and the SRAM branches' delay cells
proc is_hold_cell {inst} {
    return [expr {[cell_origin [$inst getName] [master_of $inst]] in {hold_repair hold_branch}}]
}

# Kind of a timing or graph pin: flop, latch, gate, SRAM, port or logic
proc pin_kind {inst_master mterm} {
    if {[regexp {^(SDF|DFF)} $inst_master]} {
        return "flop $mterm"
    } elseif {[regexp {^(DLL|DHL)} $inst_master]} {
        return "latch $mterm"
    } elseif {[string match ICG* $inst_master]} {
        return "icg $mterm"
    } elseif {$inst_master eq $::MACRO_NAME} {
        return "sram $mterm"
    }
    return "logic $mterm"
}

proc sta_pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return "port [get_full_name $pin]"
    }
    set inst [get_property $pin instance]
    return [pin_kind [get_property [get_property $inst liberty_cell] name] [get_property $pin lib_pin_name]]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Cell inventory
# ----------------------------------------------------------------------------

set handle [open $census_dir/cells.tsv w]
puts $handle "name\tmaster\torigin\tarea_um2"
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[is_physical_only $master] || [string match TAPCELL* $master]} {
        continue
    }
    if {!([is_buffer $master] || [is_inverter $master] || [string match TIE* $master]
          || [regexp {^(DLL|DHL|ICG)} $master])} {
        continue
    }
    set width [to_um [[$inst getMaster] getWidth]]
    set height [to_um [[$inst getMaster] getHeight]]
    puts $handle [format "%s\t%s\t%s\t%.5f" [$inst getName] $master \
        [cell_origin [$inst getName] $master] [expr {$width * $height}]]
}
close $handle

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Walk each clock from its port through buffers, inverters and clock gates.
# Levels count buffers from the port; a gate adds none.
set handle [open $census_dir/clock_cells.tsv w]
puts $handle "clock\tname\tmaster\trole\tlevel\tgate_depth\tparent\tfanout\tbuffer_loads\tgate_loads\tsink_loads"
set sink_handle [open $census_dir/clock_sinks.tsv w]
puts $sink_handle "clock\tpin\tkind\tlevel\tgate_depth\tdriver"
foreach clock {clk hclk} {
    set port_net [[$block findBTerm $clock] getNet]
    set queue [list [list $port_net 0 0 $clock]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level gates parent
        foreach load [net_loads $net] {
            lassign $load type term
            if {$type eq "port"} {
                puts $sink_handle "$clock\t[$term getName]\tport\t$level\t$gates\t$parent"
                continue
            }
            set inst [$term getInst]
            set master [master_of $inst]
            set mterm [[$term getMTerm] getName]
            if {[is_buffer $master] || [is_inverter $master]} {
                set role [expr {[is_buffer $master] ? "buffer" : "inverter"}]
                set next_level [expr {$level + 1}]
            } elseif {[string match ICG* $master] && $mterm eq "CLK"} {
                set role gate
                set next_level $level
            } else {
                puts $sink_handle "$clock\t[pin_name $term]\t[pin_kind $master $mterm]\t$level\t$gates\t$parent"
                continue
            }
            set out_net [[output_iterm $inst] getNet]
            set counts [dict create buffer 0 gate 0 sink 0]
            set fanout 0
            foreach next [net_loads $out_net] {
                incr fanout
                lassign $next next_type next_term
                if {$next_type eq "port"} {
                    dict incr counts sink
                    continue
                }
                set next_master [master_of [$next_term getInst]]
                if {[is_buffer $next_master] || [is_inverter $next_master]} {
                    dict incr counts buffer
                } elseif {[string match ICG* $next_master] && [[$next_term getMTerm] getName] eq "CLK"} {
                    dict incr counts gate
                } else {
                    dict incr counts sink
                }
            }
            set next_gates [expr {$role eq "gate" ? $gates + 1 : $gates}]
            set shown_level [expr {$role eq "gate" ? $level : $next_level}]
            puts $handle "$clock\t[$inst getName]\t$master\t$role\t$shown_level\t$next_gates\t$parent\t$fanout\t[dict get $counts buffer]\t[dict get $counts gate]\t[dict get $counts sink]"
            lappend queue [list $out_net $next_level $next_gates [$inst getName]]
        }
    }
}
close $handle
close $sink_handle

# ----------------------------------------------------------------------------
# Clock arrivals at SS and FF
# ----------------------------------------------------------------------------

# Early and late arrival of the rising clock at each tree cell output and
# sink. The shift mode has the same trees, so the functional scenes stand
# for both.
proc rise_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return [list "" ""]
    }
    return [list $early $late]
}

set handle [open $census_dir/clock_arrivals.tsv w]
puts $handle "clock\tpin\tss_early\tss_late\tff_early\tff_late"
foreach file {clock_cells.tsv clock_sinks.tsv} {
    set reader [open $census_dir/$file]
    gets $reader
    while {[gets $reader line] >= 0} {
        set fields [split $line \t]
        set clock [lindex $fields 0]
        if {$file eq "clock_cells.tsv"} {
            set inst [$block findInst [lindex $fields 1]]
            set pin [get_pins [pin_name [output_iterm $inst]]]
        } else {
            if {[lindex $fields 2] eq "port"} {
                continue
            }
            set pin [get_pins [lindex $fields 1]]
        }
        set row [list $clock [get_full_name $pin]]
        foreach scene {func_slow func_fast} {
            lappend row {*}[rise_arrival $pin $scene $clock]
        }
        puts $handle [join $row \t]
    }
    close $reader
}
close $handle

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Source of a net: the first driver up the net that is no buffer
proc data_source {net} {
    while {1} {
        lassign [net_driver $net] type term
        if {$type eq "port"} {
            return [list "port [$term getName]" [$term getName]]
        } elseif {$type eq "none"} {
            return [list "none" ""]
        }
        set inst [$term getInst]
        set master [master_of $inst]
        if {![is_buffer $master]} {
            return [list [pin_kind $master [[$term getMTerm] getName]] [pin_name $term]]
        }
        set net [[input_iterm $inst] getNet]
    }
}

# Graph sinks below a cell output, through buffers
proc data_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [net_loads $net] {
            lassign $load type term
            if {$type eq "port"} {
                lappend sinks "port [$term getName]|[$term getName]"
                continue
            }
            set master [master_of [$term getInst]]
            if {[is_buffer $master]} {
                lappend queue [[output_iterm [$term getInst]] getNet]
            } else {
                lappend sinks "[pin_kind $master [[$term getMTerm] getName]]|[pin_name $term]"
            }
        }
    }
    return [lsort -unique $sinks]
}

# Hold buffers in series from the source down to this one
proc hold_depth {inst} {
    set depth 1
    set net [[input_iterm $inst] getNet]
    while {1} {
        lassign [net_driver $net] type term
        if {$type ne "iterm"} {
            return $depth
        }
        set driver [$term getInst]
        if {![is_buffer [master_of $driver]]} {
            return $depth
        }
        if {[is_hold_cell $driver]} {
            incr depth
        }
        set net [[input_iterm $driver] getNet]
    }
}

set handle [open $census_dir/hold_cells.tsv w]
puts $handle "name\tmaster\tsource_kind\tsource\tdepth\tsinks"
set hold_by_source [dict create]
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {![is_hold_cell $inst]} {
        continue
    }
    lassign [data_source [[input_iterm $inst] getNet]] source_kind source
    set sinks [data_sinks [[output_iterm $inst] getNet]]
    puts $handle "[$inst getName]\t$master\t$source_kind\t$source\t[hold_depth $inst]\t[join $sinks ,]"
    dict lappend hold_by_source $source [$inst getName]
}
close $handle

# Worst hold path per endpoint through each hold buffer, in every scene.
# The delay of the buffers of the same source on that path is summed, so
# that the slack without the chain can be told.
proc clock_pin_arrival {pin scene} {
    set inst [get_property $pin instance]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $clock_pin]} {
            foreach clock [get_property $clock_pin clocks] {
                set arrival [lindex [rise_arrival $clock_pin $scene [get_name $clock]] 0]
                if {$arrival ne ""} {
                    return [expr {$arrival * 1e-12}]
                }
            }
        }
    }
    return ""
}

set source_of [dict create]
dict for {source names} $hold_by_source {
    foreach name $names {
        dict set source_of $name $source
    }
}

set handle [open $census_dir/hold_paths.tsv w]
puts $handle [join {name scene endpoint endpoint_kind startpoint start_kind launch_clock capture_clock \
    slack chain_delay own_delay launch capture crpr library_hold uncertainty} \t]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $source_of $name]} {
        continue
    }
    set source [dict get $source_of $name]
    set through [get_pins $name/[[[input_iterm $inst] getMTerm] getName]]
    foreach scene $timing_scenes {
        set ends [find_timing_paths -through $through -path_delay min -scenes $scene \
            -group_path_count 20 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts $handle [join [concat $name $scene [lrepeat 14 -]] \t]
            continue
        }
        foreach end $ends {
            set chain_delay 0.0
            set own_delay 0.0
            set previous ""
            foreach point [$end points] {
                set point_inst [get_full_name [get_property [$point pin] instance]]
                if {$previous eq $point_inst && [dict exists $source_of $point_inst]
                    && [dict get $source_of $point_inst] eq $source} {
                    set delay [expr {[$point arrival] - $previous_arrival}]
                    set chain_delay [expr {$chain_delay + $delay}]
                    if {$point_inst eq $name} {
                        set own_delay $delay
                    }
                }
                set previous $point_inst
                set previous_arrival [$point arrival]
            }
            set start [$end startpoint]
            if {[get_property $start is_port]} {
                set launch [[lindex [$end points] 0] arrival]
            } else {
                set launch [clock_pin_arrival $start $scene]
            }
            set required [$end required]
            set margin [$end margin]
            set crpr [$end crpr]
            set uncertainty [expr {$required - [$end target_clk_arrival] - $margin - $crpr}]
            set launch_clock [expr {[$end source_clk] eq "NULL" ? "-" : [get_name [$end source_clk]]}]
            set capture_clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
            puts $handle [join [list $name $scene [get_full_name [$end pin]] [sta_pin_kind [$end pin]] \
                [get_full_name $start] [sta_pin_kind $start] $launch_clock $capture_clock \
                [ps [$end slack]] [ps $chain_delay] [ps $own_delay] \
                [expr {$launch eq "" ? "-" : [ps $launch]}] [ps [$end target_clk_delay]] \
                [ps $crpr] [ps $margin] [ps $uncertainty]] \t]
        }
    }
}
close $handle

# ----------------------------------------------------------------------------
# Hold cells at SRAM inputs
# ----------------------------------------------------------------------------

# Walk up from each SRAM input through buffers and inverters to its select.
# Hold cells on that walk are at the pin. The select's own inputs are walked
# the same way, and hold cells there are before the select. The branch is
# named by the start of the worst hold path through the cell to the pin.
proc hold_cells_up_to_driver {net} {
    set found {}
    while {1} {
        lassign [net_driver $net] type term
        if {$type ne "iterm"} {
            return [list $found $type $term]
        }
        set inst [$term getInst]
        set master [master_of $inst]
        if {!([is_buffer $master] || [is_inverter $master])} {
            return [list $found iterm $term]
        }
        if {[is_hold_cell $inst]} {
            lappend found $inst
        }
        set net [[input_iterm $inst] getNet]
    }
}

proc driver_kind {type term} {
    if {$type eq "port"} {
        return [list "port [$term getName]" [$term getName]]
    } elseif {$type eq "none"} {
        return [list none -]
    }
    return [list [pin_kind [master_of [$term getInst]] [[$term getMTerm] getName]] [pin_name $term]]
}

proc hold_path_start {inst sram_pin} {
    set through [get_pins [$inst getName]/[[[input_iterm $inst] getMTerm] getName]]
    foreach scene {func_fast shift_fast} {
        set ends [find_timing_paths -through $through -to [get_pins $sram_pin] -path_delay min \
            -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            set start [[lindex $ends 0] startpoint]
            return [list [sta_pin_kind $start] [get_full_name $start]]
        }
    }
    return ""
}

set handle [open $census_dir/sram_input_holds.tsv w]
puts $handle "name\torigin\tpin\tselect\tselect_input\tposition\tsource_kind\tsource\tsource_from"
foreach sram [sram_insts] {
    foreach iterm [$sram getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {![regexp {^(addr_in|ce_in|we_in|wd_in)} $mterm] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set sram_pin [pin_name $iterm]
        lassign [hold_cells_up_to_driver [$iterm getNet]] at_pin type term
        lassign [driver_kind $type $term] end_kind end_name
        set select -
        set branches {}
        if {$type eq "iterm" && [lindex $end_kind 0] eq "logic"} {
            set select [[$term getInst] getName]
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend branches [pin_name $input] [hold_cells_up_to_driver [$input getNet]]
                }
            }
        }

        set rows {}
        foreach inst $at_pin {
            lappend rows [list $inst - "at the pin" $end_kind $end_name]
        }
        foreach {input branch} $branches {
            lassign $branch cells type term
            lassign [driver_kind $type $term] branch_kind branch_name
            foreach inst $cells {
                lappend rows [list $inst $input "before the select" $branch_kind $branch_name]
            }
        }
        foreach row $rows {
            lassign $row inst input position source_kind source
            set source_from walk
            set start [hold_path_start $inst $sram_pin]
            if {$start ne ""} {
                lassign $start source_kind source
                set source_from path
            }
            puts $handle [join [list [$inst getName] [cell_origin [$inst getName] [master_of $inst]] \
                $sram_pin $select $input $position $source_kind $source $source_from] \t]
        }
    }
}
close $handle

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------

# Each link of a chain: leaf clock net of both ends and the hold buffers on
# the wire between them
proc clock_net_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return "-"
    }
    return [[$iterm getNet] getName]
}

proc hold_cells_up {iterm} {
    set count 0
    set net [$iterm getNet]
    while {1} {
        lassign [net_driver $net] type term
        if {$type ne "iterm"} {
            return $count
        }
        set driver [$term getInst]
        if {![is_buffer [master_of $driver]]} {
            return $count
        }
        if {[is_hold_cell $driver]} {
            incr count
        }
        set net [[input_iterm $driver] getNet]
    }
}

set elements [dict create]
set reader [open $chain_file]
while {[gets $reader line] >= 0} {
    if {[string match #* $line] || [llength $line] < 5} {
        continue
    }
    lassign $line chain position kind name clock
    dict set elements $chain $position [list $kind $name $clock]
}
close $reader
if {[dict size $elements] == 0} {
    error "buffer_census: no chain elements in $chain_file"
}

set handle [open $census_dir/scan_hops.tsv w]
puts $handle "chain\tposition\tfrom\tto\tfrom_clock\tto_clock\tfrom_clock_net\tto_clock_net\tsame_leaf\thold_cells"
dict for {chain positions} $elements {
    set previous ""
    foreach position [lsort -integer [dict keys $positions]] {
        lassign [dict get $positions $position] kind name clock
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            error "buffer_census: chain $chain element $name is not in the layout"
        }
        set in_pin [expr {$kind eq "lockup" ? "D" : $::SCAN_IN_PIN}]
        set to_net [clock_net_of $inst]
        if {$previous eq ""} {
            set from "scan_in\[$chain\]"
            set from_clock port
            set from_net -
        } else {
            lassign $previous from from_clock from_net
        }
        set holds [hold_cells_up [$inst findITerm $in_pin]]
        set same [expr {$from_net eq $to_net ? "yes" : ($from_net eq "-" ? "port" : "no")}]
        puts $handle "$chain\t$position\t$from\t$name\t$from_clock\t$clock\t$from_net\t$to_net\t$same\t$holds"
        set previous [list $name $clock $to_net]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port ne "NULL" && $out_port ne ""} {
        set holds 0
        set net [$out_port getNet]
        while {1} {
            lassign [net_driver $net] type term
            if {$type ne "iterm" || ![is_buffer [master_of [$term getInst]]]} {
                break
            }
            if {[is_hold_cell [$term getInst]]} {
                incr holds
            }
            set net [[input_iterm [$term getInst]] getNet]
        }
        lassign $previous from from_clock from_net
        puts $handle "$chain\tout\t$from\tscan_out\[$chain\]\t$from_clock\tport\t$from_net\t-\tport\t$holds"
    }
}
close $handle

# ----------------------------------------------------------------------------
# Settings behind the delay
# ----------------------------------------------------------------------------

set handle [open $census_dir/settings.tsv w]
foreach stage {cts groute route} {
    puts $handle "hold_margin_$stage\t$hold_margin($stage)"
}
puts $handle "hold_cells\t[join $HOLD_CELLS ,]"
puts $handle "sram_hold_on_branches\t[expr {[info exists sram_hold_on_branches] ? $sram_hold_on_branches : 0}]"
close $handle

puts "buffer_census: tables written to $census_dir"
