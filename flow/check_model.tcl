# ============================================================================
# check_model.tcl
# Port slacks of a timing model against the routed block
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

# CHECK_STEP block times the routed block and keeps its port slacks, model
# times the model in a wrapper and compares. Each runs in a session of its own.
set check_step   [setting CHECK_STEP block]
set check_mode   [setting CHECK_MODE func]
set check_corner [setting CHECK_KIND SS]
set view_dir     [setting VIEW_DIR   $root_dir/build/views]
set check_dir    $view_dir/check
set view_name    ${top}_${check_mode}_$check_corner
set model_lib    [setting CHECK_LIB  $view_dir/$view_name.lib]
set budget_sdc   [setting CHECK_SDC  $view_dir/$view_name.budgets.sdc]
set port_driver  [setting CHECK_DRIVER 0]
set tolerance    [setting CHECK_TOLERANCE 3.0]
set suffix       [expr {$port_driver ? "_driver" : ""}]
set spef_file    [setting VIEW_SPEF $out_dir/5_route.spef]
set block_slacks $check_dir/block_${check_mode}_$check_corner$suffix.slacks

switch -- $check_corner {
    SS      { set libs $SLOW_LIB_FILES }
    TT      { set libs $TYPICAL_LIB_FILES }
    FF      { set libs $FAST_LIB_FILES }
    default { error "check_model: unknown corner $check_corner" }
}
file mkdir $check_dir

proc fail {message} {
    puts "check_model: $message"
    puts "check_model: FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

if {$check_step eq "block"} {
    set mode_sdc [expr {$check_mode eq "func" ? $sdc_file : $shift_sdc_file}]
    foreach path [list $out_dir/$top.final.odb $spef_file $mode_sdc] {
        if {![file exists $path]} {
            fail "missing $path"
        }
    }

    # The model is written without set_driving_cell, so the block is first
    # timed without it. With CHECK_DRIVER set, both sides keep the BUFx4 on
    # every data input, which shows what the model's lumped pin capacitance
    # costs on long port nets. Clock ports stay undriven on both sides, since
    # the model's arcs already count from the clock pin.
    set handle [open $mode_sdc r]
    set lines {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_driving_cell} $line]} {
            if {!$port_driver} {
                continue
            }
            set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
        }
        lappend lines $line
    }
    close $handle
    set block_sdc $check_dir/$top.$check_mode.$check_corner$suffix.block.sdc
    set handle [open $block_sdc w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $out_dir/$top.final.odb
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $block_sdc

    set handle [open $block_slacks w]
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        puts $handle [list [get_full_name $port] [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $handle
    puts "check_model: block slacks of [llength [get_ports *]] ports in $block_slacks"
    exit 0
}

# ----------------------------------------------------------------------------
# Wrapper around the model
# ----------------------------------------------------------------------------

foreach path [list $model_lib $budget_sdc $block_slacks] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# Ports of the model cell, buses with their bounds
set handle [open $model_lib r]
set lib_text [read $handle]
close $handle
set bus_bounds {}
foreach {-> name from to} [regexp -all -inline \
        {type \("?(\w+)"?\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $lib_text] {
    dict set bus_bounds $name [list $from $to]
}
set declarations {}
set connections {}
foreach {-> kind name type direction} [regexp -all -inline \
        {\n    (pin|bus)\("?(\w+)"?\) \{\n(?:      bus_type : "?(\w+)"?;\n)?      direction : (\w+);} $lib_text] {
    set range ""
    if {$kind eq "bus"} {
        lassign [dict get $bus_bounds $type] from to
        set range "\[$from:$to\] "
    }
    lappend declarations "    $direction $range$name"
    lappend connections "        .$name\($name\)"
}
if {[llength $declarations] == 0} {
    fail "no ports of $top in $model_lib"
}

set wrapper_v $check_dir/${top}_wrapper.$check_mode.$check_corner.v
set handle [open $wrapper_v w]
puts $handle "module ${top}_wrapper (\n[join $declarations ,\n]\n);\n"
puts $handle "    $top block (\n[join $connections ,\n]\n    );\n\nendmodule"
close $handle

foreach lib $libs {
    read_liberty $lib
}
read_liberty $model_lib
read_verilog $wrapper_v
link_design ${top}_wrapper
read_sdc $budget_sdc
if {$port_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# ----------------------------------------------------------------------------
# Port slacks compared
# ----------------------------------------------------------------------------

# Tolerance in ps on each port bit, setup and hold (CHECK_TOLERANCE). The
# worst difference measured without drivers was 1.0 ps at SS and 0.4 ps at
# FF, on outputs, where the model's load tables are interpolated at the 4 fF
# port load. 3 ps covers that and stays well under the hold margin of the
# routed block.

# Ports left out, with the reason printed
set excluded(clk)  "clock port, its slack belongs to register paths inside the block"
set excluded(hclk) "clock port, its slack belongs to register paths inside the block"
if {$check_mode eq "func"} {
    set reason "bounded by set_max_delay -ignore_clock_latency, which the model's arcs cannot express because they count from the clock pin"
    set excluded(rst_n)   $reason
    set excluded(hresetn) $reason
    # The chain that holds the hclk flops, from the stitched chains
    set chains_file [setting CHECK_CHAINS $out_dir/scan_chains.txt]
    set handle [open $chains_file r]
    set hclk_chains {}
    while {[gets $handle line] >= 0} {
        if {[llength $line] == 5 && [lindex $line 4] eq "hclk"} {
            lappend hclk_chains [lindex $line 0]
        }
    }
    close $handle
    if {[llength $hclk_chains] == 0} {
        fail "no hclk flop in $chains_file"
    }
    foreach chain [lsort -unique -integer $hclk_chains] {
        set excluded(scan_in\[$chain\],setup) "its chain crosses into hclk, a path $reason"
    }
}

proc slack_value {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return INF
    }
    return [format %.2f $value]
}

set handle [open $block_slacks r]
set block_lines [split [string trim [read $handle]] \n]
close $handle

set faults {}
set worst_difference 0.0
set worst_port ""
set compared 0
set ports {}
set notes {}
foreach line $block_lines {
    lassign $line name direction block_setup block_hold
    regsub {\[\d+\]$} $name "" port
    set pins [get_ports -quiet [list $name]]
    if {[llength $pins] != 1} {
        lappend faults "$name missing in the wrapper"
        continue
    }
    if {[info exists excluded($port)]} {
        lappend notes [format "%-18s block %s / %s, model %s / %s" $name \
            [slack_value $block_setup] [slack_value $block_hold] \
            [slack_value [get_property $pins slack_max]] [slack_value [get_property $pins slack_min]]]
        continue
    }
    foreach check {setup hold} block_value [list $block_setup $block_hold] \
            model_value [list [get_property $pins slack_max] [get_property $pins slack_min]] {
        if {[info exists excluded($name,$check)]} {
            continue
        }
        set block_value [slack_value $block_value]
        set model_value [slack_value $model_value]
        if {$block_value eq "INF" && $model_value eq "INF"} {
            dict set ports $port $check unconstrained 1
            continue
        }
        if {$block_value eq "INF" || $model_value eq "INF"} {
            lappend faults "$name $check: block $block_value, model $model_value"
            continue
        }
        incr compared
        set difference [expr {$model_value - $block_value}]
        if {abs($difference) > $tolerance} {
            lappend faults [format "%s %s: block %.2f, model %.2f, difference %.2f" \
                $name $check $block_value $model_value $difference]
        }
        if {abs($difference) > abs($worst_difference)} {
            set worst_difference $difference
            set worst_port "$name $check"
        }
        foreach side {block model} value [list $block_value $model_value] {
            if {![dict exists $ports $port $check $side] || $value < [dict get $ports $port $check $side]} {
                dict set ports $port $check $side $value
            }
        }
        set previous [expr {[dict exists $ports $port $check worst] ? [dict get $ports $port $check worst] : 0.0}]
        if {abs($difference) >= abs($previous)} {
            dict set ports $port $check worst $difference
        }
    }
}

# Per-port table: worst slack over the bits, and worst difference of a bit
set report $check_dir/check_[file rootname [file tail $model_lib]]$suffix.rpt
set handle [open $report w]
puts $handle "Model $model_lib against the routed block, mode $check_mode, corner $check_corner"
puts $handle "Slacks in ps; difference is model minus block, worst over the bits; tolerance $tolerance ps\n"
puts $handle [format "%-18s %9s %9s %7s   %9s %9s %7s" port setup_blk setup_mdl diff hold_blk hold_mdl diff]
dict for {port checks} $ports {
    set fields {}
    foreach check {setup hold} {
        if {[dict exists $checks $check block]} {
            lappend fields [format "%9.2f %9.2f %7.2f" [dict get $checks $check block] \
                [dict get $checks $check model] [dict get $checks $check worst]]
        } else {
            lappend fields [format "%9s %9s %7s" INF INF -]
        }
    }
    puts $handle [format "%-18s %s   %s" $port {*}$fields]
}
foreach port [lsort [array names excluded]] {
    puts $handle "excluded [string map {, " "} $port]: $excluded($port)"
}
puts $handle "\nExcluded ports, setup / hold slack, not compared"
foreach note $notes {
    puts $handle "  $note"
}
close $handle

foreach port [lsort [array names excluded]] {
    puts "check_model: excluded [string map {, " "} $port], $excluded($port)"
}
puts [format "check_model: %s %s, %d slacks of %d ports compared, tolerance %.1f ps" \
    $check_mode $check_corner $compared [dict size $ports] $tolerance]
puts [format "check_model: worst difference %.2f ps at %s" $worst_difference $worst_port]
puts "check_model: table in $report"
set handle [open $report a]
foreach fault $faults {
    puts $handle "fault $fault"
}
close $handle
foreach fault [lrange $faults 0 9] {
    puts "check_model: $fault"
}
if {[llength $faults] || $compared == 0} {
    puts "check_model: [llength $faults] faults"
    puts "check_model: FAIL"
    exit 1
}
puts "check_model: PASS"
