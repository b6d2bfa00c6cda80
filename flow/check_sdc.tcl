# ============================================================================
# check_sdc.tcl
# Read-back check of the portable mode SDC
# ============================================================================

set script_file [file normalize [info script]]
set root_dir    [file dirname [file dirname $script_file]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top          [setting DESIGN_TOP      naknek_spm]
set platform_tcl [setting PNR_PLATFORM    $root_dir/build/tech/platform.tcl]
set view_dir     [setting VIEW_DIR        $root_dir/build/views]
set check_dir    [setting CHECK_SDC_DIR   $view_dir/check_sdc]
set netlist      [setting CHECK_NETLIST   $root_dir/build/pnr/$top.final.v]
set spef_file    [setting CHECK_SPEF      $root_dir/build/pnr/5_route.spef]
set source_dir   [setting CHECK_SOURCE    $root_dir/constraints]
set modes        [setting CHECK_MODES     "func shift"]
set corners      [setting CHECK_CORNERS   "SS FF"]
set jobs         [setting THREADS         4]
set time_limit   [setting CHECK_SDC_LIMIT 900]
set tolerance    0.5 ;# ps

# Lines of the read_sdc log that fail the check. The default takes the word
# warning or error in any case, so that it needs no timer's message codes.
set message_pattern [setting CHECK_SDC_MESSAGES {(?i)\m(warning|error)\M}]

set begin_mark "check_sdc: read_sdc begins"
set end_mark   "check_sdc: read_sdc ends"

# ============================================================================
# Timing session of one mode, corner and constraint set
# ============================================================================

if {[info exists ::env(CHECK_SESSION)]} {
    lassign $::env(CHECK_SESSION) mode corner kind
    set stem $check_dir/$mode.$corner.$kind
    file mkdir $check_dir
    source $platform_tcl
    set_thread_count 1

    # ------------------------------------------------------------------------
    # Kit cells, SRAM view, netlist and parasitics of one corner
    # ------------------------------------------------------------------------

    switch -- $corner {
        SS      { set libs $SLOW_LIB_FILES }
        TT      { set libs $TYPICAL_LIB_FILES }
        FF      { set libs $FAST_LIB_FILES }
        default { error "check_sdc: unknown corner $corner" }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    read_spef $spef_file

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------

    # The reference reads the mode's own SDC, which needs the tree flag and
    # the sign-off helper that it sources.
    if {$kind eq "reference"} {
        set ::clock_tree_built 1
        set sdc [setting CHECK_[string toupper $mode]_SDC $source_dir/$top.$mode.sdc]
    } else {
        set sdc $view_dir/$top.$mode.$corner.sdc
    }
    puts $begin_mark
    flush stdout
    set read_failed [catch {read_sdc $sdc} message]
    puts $end_mark
    flush stdout
    if {$read_failed} {
        puts "check_sdc: read_sdc of $sdc stopped: $message"
        exit 1
    }

    check_setup -verbose -no_input_delay -no_output_delay -no_clock \
        -multiple_clock -loops -generated_clocks > $stem.setup

    # ------------------------------------------------------------------------
    # Unconstrained endpoints
    # ------------------------------------------------------------------------

    # An input port that drives no pin is listed as an unconstrained endpoint
    # although its delay is set. Such ports go to a list of their own, and
    # every other endpoint listed fails the check.
    check_setup -verbose -unconstrained_endpoints > $stem.endpoints
    set open_handle     [open $stem.unconstrained w]
    set floating_handle [open $stem.floating w]
    set input [open $stem.endpoints r]
    while {[gets $input line] >= 0} {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set port [get_ports -quiet $name]
        set floating 0
        if {[llength $port] && [get_property $port direction] eq "input"} {
            set floating [expr {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]}]
        }
        puts [expr {$floating ? $floating_handle : $open_handle}] $name
    }
    close $input
    close $open_handle
    close $floating_handle

    # ------------------------------------------------------------------------
    # Worst slack per path group, over all paths and over port paths
    # ------------------------------------------------------------------------

    proc worst_slacks {handle check scope args} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        foreach end [find_timing_paths -path_delay $delay -group_path_count 1 \
                         -endpoint_path_count 1 {*}$args] {
            puts $handle [list $check $scope [$end path_group_name] [get_property $end slack]]
        }
    }

    set handle [open $stem.slack w]
    foreach check {setup hold} {
        worst_slacks $handle $check all
        worst_slacks $handle $check inputs  -from [all_inputs -no_clocks]
        worst_slacks $handle $check outputs -to [all_outputs]
    }
    close $handle
    exit 0
}

# ============================================================================
# Sessions
# ============================================================================

file mkdir $check_dir
set queue {}
foreach mode $modes {
    foreach corner $corners {
        foreach kind {portable reference} {
            set key [list $mode $corner $kind]
            lappend queue $key
            foreach suffix {log setup endpoints unconstrained floating slack} {
                file delete $check_dir/[join $key .].$suffix
            }
        }
    }
}

# Up to THREADS sessions run side by side, each on one thread of the same
# timer that runs this script. A session that outlives the time limit is
# stopped and counts as failed.
set running 0
set outcome [dict create]

proc start_session {} {
    global queue running check_dir time_limit script_file
    set key [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set ::env(CHECK_SESSION) $key
    set channel [open |[list [info nameofexecutable] -exit $script_file 2>@1] r]
    unset ::env(CHECK_SESSION)
    set log [open $check_dir/[join $key .].log w]
    fconfigure $channel -blocking 0
    set timer [after [expr {$time_limit * 1000}] [list stop_session $key $channel]]
    fileevent $channel readable [list follow_session $key $channel $log $timer]
    incr running
}

proc stop_session {key channel} {
    foreach process [pid $channel] {
        catch {exec kill $process}
    }
    dict set ::outcome $key "stopped after $::time_limit s"
}

proc follow_session {key channel log timer} {
    puts -nonewline $log [read $channel]
    if {![eof $channel]} {
        return
    }
    close $log
    after cancel $timer
    fconfigure $channel -blocking 1
    if {[catch {close $channel}]} {
        if {![dict exists $::outcome $key]} {
            dict set ::outcome $key "ended with an error"
        }
    } elseif {![dict exists $::outcome $key]} {
        dict set ::outcome $key ok
    }
    incr ::running -1
    if {[llength $::queue]} {
        start_session
    } elseif {$::running == 0} {
        set ::finished 1
    }
}

while {[llength $queue] && $running < $jobs} {
    start_session
}
vwait finished

# ============================================================================
# Findings
# ============================================================================

set reasons {}
proc fail {text} {
    lappend ::reasons $text
}

proc read_lines {file} {
    if {![file exists $file]} {
        return {}
    }
    set handle [open $file r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}

# ----------------------------------------------------------------------------
# Plain SDC commands only
# ----------------------------------------------------------------------------

# The written file may call the object queries below and nothing else, and
# may hold no variable outside braced names, which keep literal dollars.
set commands {
    current_design create_clock create_generated_clock group_path
    set_case_analysis set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_data_check set_disable_timing set_driving_cell
    set_false_path set_fanout_load set_input_delay set_input_transition
    set_load set_logic_one set_logic_zero set_max_capacitance set_max_delay
    set_max_fanout set_max_transition set_min_delay set_multicycle_path
    set_output_delay set_port_fanout_number set_propagated_clock set_sense
    set_timing_derate set_units
}
set queries {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks
    get_lib_cells get_lib_pins get_nets get_pins get_ports list
}

foreach mode $modes {
    foreach corner $corners {
        set sdc $view_dir/$top.$mode.$corner.sdc
        set label [file tail $sdc]
        if {![file exists $sdc]} {
            fail "no file $sdc"
            continue
        }
        set command ""
        set number 0
        foreach line [read_lines $sdc] {
            incr number
            append command $line \n
            if {![info complete $command]} {
                continue
            }
            set text [string trim $command]
            set command ""
            if {$text eq "" || [string index $text 0] eq "#"} {
                continue
            }
            set bare [regsub -all {\{[^{}]*\}} $text {}]
            regexp {^\S+} $text name
            if {$name ni $commands} {
                fail "$label: line $number runs $name, which is no SDC command"
            }
            foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
                if {$query ni $queries} {
                    fail "$label: line $number calls $query"
                }
            }
            if {[string first "\$" $bare] >= 0} {
                fail "$label: line $number refers to a Tcl variable"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Session logs, unconstrained points and slack
# ----------------------------------------------------------------------------

set table {}
set floating {}
foreach mode $modes {
    foreach corner $corners {
        set slacks {}
        foreach kind {portable reference} {
            set key [list $mode $corner $kind]
            set stem $check_dir/[join $key .]
            set label "$mode $corner $kind"
            if {[dict get $outcome $key] ne "ok"} {
                fail "$label: session [dict get $outcome $key], see $stem.log"
            }

            set inside 0
            set closed 0
            foreach line [read_lines $stem.log] {
                if {$line eq $begin_mark} {
                    set inside 1
                } elseif {$line eq $end_mark} {
                    set inside 0
                    set closed 1
                } elseif {$inside && [regexp $message_pattern $line]} {
                    fail "$label: read_sdc said: $line"
                } elseif {[string match "check_sdc: read_sdc of *" $line]} {
                    fail "$label: [string range $line 11 end]"
                }
            }
            if {!$closed} {
                fail "$label: read_sdc did not finish"
            }

            if {![file exists $stem.setup] || ![file exists $stem.unconstrained]} {
                fail "$label: no check_setup report"
            } elseif {$kind eq "portable"} {
                foreach line [read_lines $stem.setup] {
                    if {[string trim $line] ne ""} {
                        fail "$label: check_setup: [string trim $line]"
                    }
                }
                set names [read_lines $stem.unconstrained]
                if {[llength $names]} {
                    fail "$label: [llength $names] unconstrained endpoints, first [lindex $names 0]"
                }
                if {[llength [read_lines $stem.endpoints]] && ![llength [concat $names [read_lines $stem.floating]]]} {
                    fail "$label: check_setup listed unconstrained endpoints that were not read"
                }
                foreach name [read_lines $stem.floating] {
                    dict set floating $mode $name 1
                }
            }

            set found {}
            foreach line [read_lines $stem.slack] {
                dict set found [lrange $line 0 2] [lindex $line 3]
            }
            if {![dict size $found]} {
                fail "$label: no slack"
            }
            dict set slacks $kind $found
        }

        set portable  [dict get $slacks portable]
        set reference [dict get $slacks reference]
        foreach group [lsort -unique [concat [dict keys $portable] [dict keys $reference]]] {
            lassign $group check scope name
            set row [list $mode $corner $check $scope $name]
            if {![dict exists $portable $group]} {
                fail "$mode $corner: $check $scope group '$name' is missing from the portable SDC"
                lappend table [list {*}$row - [dict get $reference $group] -]
                continue
            }
            if {![dict exists $reference $group]} {
                fail "$mode $corner: $check $scope group '$name' is not in the mode SDC"
                lappend table [list {*}$row [dict get $portable $group] - -]
                continue
            }
            set difference [expr {[dict get $portable $group] - [dict get $reference $group]}]
            lappend table [list {*}$row [dict get $portable $group] [dict get $reference $group] $difference]
            if {abs($difference) > $tolerance} {
                fail [format "%s %s: %s %s group '%s' slack %.2f ps against %.2f ps" \
                    $mode $corner $check $scope $name [dict get $portable $group] [dict get $reference $group]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $check_dir/slack.txt w]
set format "%-6s %-6s %-6s %-8s %-12s %10s %10s %8s"
puts $handle [format $format mode corner check scope group portable reference delta]
foreach row $table {
    lassign $row mode corner check scope name
    set values [lmap value [lrange $row 5 7] {
        if {$value eq "-"} { string cat - } else { format %.2f $value }
    }]
    puts $handle [format $format $mode $corner $check $scope [string map {" " _} $name] {*}$values]
}
close $handle
puts [string trimright [join [read_lines $check_dir/slack.txt] \n]]

dict for {mode names} $floating {
    puts "check_sdc: $mode: input ports that drive no pin, so time nothing: [dict keys $names]"
}
if {[llength $reasons]} {
    foreach reason $reasons {
        puts "check_sdc: $reason"
    }
    puts "check_sdc: FAIL"
    exit 1
}
puts "check_sdc: PASS"
exit 0
