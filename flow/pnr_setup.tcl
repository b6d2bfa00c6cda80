# ============================================================================
# pnr_setup.tcl
# Shared paths, views and helpers of the layout stages
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

set platform_tcl [setting PNR_PLATFORM $root_dir/build/tech/platform.tcl]
set top          [setting DESIGN_TOP   naknek_spm]
set netlist      [setting PNR_NETLIST  $root_dir/build/synth/$top.v]
set sdc_file     [setting PNR_SDC      $root_dir/constraints/$top.func.sdc]
set out_dir      [setting PNR_OUT      $root_dir/build/pnr]
set report_dir   $out_dir/reports
set threads      [setting THREADS 4]

foreach path [list $platform_tcl] {
    if {![file exists $path]} {
        error "missing input $path"
    }
}
source $platform_tcl
file mkdir $out_dir $report_dir

set_thread_count $threads

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL. A resynthesis keeps it, and the
# floorplan check fails when the starting utilization leaves its tolerance.
set die_width             240.570
set die_height            160.380
set core_margin           2.16
set target_utilization    0.52
set utilization_tolerance 0.005
set aspect_ratio          1.5
set min_core_width        192.0
set min_core_height       128.0
set channel_width         20.0
set macro_halo            2.0

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

# Setup slack in ps that each stage repairs to, at SS in mode func, and hold
# slack at FF in both modes from the tree on. Each line gives the reason for
# its value, and the margin table of each sign-off run (runs/) shows whether
# it covered the slack that the stage's 1,000 worst endpoints lost.
set setup_margin(place)  130 ;# room for the tree's skew, the hold buffers and the area trade after global routing
set setup_margin(cts)    115 ;# room for the hold buffers, routing detours and the area trade after global routing
set setup_margin(groute) 30  ;# repair here trades slack for area down to it, so it must cover the loss to sign-off
set setup_margin(route)  5   ;# floor for the routed ECO, whose extraction reads about 17 ps pessimistic
set hold_margin(cts)     10  ;# covers the tree-to-sign-off hold loss, at most 2.1 ps on run full4
set hold_margin(groute)  15  ;# covers the global-route-to-sign-off hold loss, at most 11.1 ps on run full4
set hold_margin(route)   10  ;# covers the routed-to-sign-off hold loss, at most 7.4 ps on run full4

# ----------------------------------------------------------------------------
# Settings of another grade
# ----------------------------------------------------------------------------

# A grade other than the base keeps its own targets, margins and stage
# options in a settings file (FLOW_SETTINGS), read over the values above.
set settings_file [setting FLOW_SETTINGS ""]
if {$settings_file ne ""} {
    if {![file readable $settings_file]} {
        error "missing settings file $settings_file"
    }
    source $settings_file
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::TECH_LEF
    foreach lef $::SC_LEFS {
        read_lef $lef
    }
    read_lef $::MACRO_LEF
}

proc read_slow_views {} {
    foreach lib $::SLOW_LIB_FILES {
        read_liberty $lib
    }
}

proc load_checkpoint {odb} {
    if {![file exists $odb]} {
        error "missing checkpoint $odb"
    }
    read_slow_views
    read_db $odb
}

proc write_checkpoint_files {stem} {
    write_db  $::out_dir/$stem.odb
    write_def $::out_dir/$stem.def
}

# ----------------------------------------------------------------------------
# Database queries
# ----------------------------------------------------------------------------

proc dbu {} {
    return [[ord::get_db_block] getDefUnits]
}

proc to_um {value} {
    return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
    return [expr {round($value * [dbu])}]
}

proc sram_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::MACRO_NAME} {
            lappend found $inst
        }
    }
    return $found
}

proc is_physical_only {master_name} {
    foreach pattern $::PHYSICAL_ONLY_CELLS {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# Areas in um2: standard cells (taps apart), taps, macros
proc cell_areas {} {
    set cells 0.0
    set taps  0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set taps [expr {$taps + $area}]
        } elseif {![is_physical_only $name]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $taps $macros]
}

proc core_area_um2 {} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
}

source $flow_dir/path_classes.tcl
source $flow_dir/sram_hold.tcl

# Tool hooks (PNR_HOOKS) redefine steps with the router's own options
proc source_hooks {} {
    set hooks [setting PNR_HOOKS ""]
    if {$hooks ne ""} {
        uplevel #0 [list source $hooks]
    }
}

# ----------------------------------------------------------------------------
# Modes, corners and timing reports from the tree on
# ----------------------------------------------------------------------------

set shift_sdc_file [setting PNR_SHIFT_SDC [file join [file dirname $sdc_file] $top.shift.sdc]]
set timing_scenes  {func_slow func_fast shift_slow shift_fast}

proc load_corners {odb} {
    if {![file exists $odb]} {
        error "missing checkpoint $odb"
    }
    define_corners slow fast
    foreach lib $::SLOW_LIB_FILES {
        read_liberty -corner slow $lib
    }
    foreach lib $::FAST_LIB_FILES {
        read_liberty -corner fast $lib
    }
    read_db $odb
}

# Both modes at SS and FF. The shift mode times clk against hclk, which the
# functional mode leaves without a hold relation, so its hold misses are
# repaired here rather than found at sign-off.
proc read_mode_constraints {modes} {
    foreach mode $modes {
        set file [expr {$mode eq "func" ? $::sdc_file : $::shift_sdc_file}]
        if {![file exists $file]} {
            error "missing constraints $file"
        }
        read_sdc -mode $mode $file
        if {[catch {sta::find_scene ${mode}_slow} scene] || $scene eq "NULL" || $scene eq ""} {
            define_scene ${mode}_slow -mode $mode -liberty $::SLOW_LIB_FILES
            define_scene ${mode}_fast -mode $mode -liberty $::FAST_LIB_FILES
        }
    }
}

# Setup and hold slack of each scene, into reports/STAGE_slack.txt
proc report_timing_summary {stage} {
    set handle [open $::report_dir/${stage}_slack.txt w]
    foreach name $::timing_scenes {
        set scene [sta::find_scene $name]
        if {$scene eq "NULL" || $scene eq ""} {
            continue
        }
        foreach {kind delay} {setup max hold min} {
            set wns [expr {[sta::worst_slack_scene $scene $delay] * 1e12}]
            set tns [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e12}]
            puts $handle [format "%-10s %-5s wns %9.2f ps  tns %11.2f ps" $name $kind $wns $tns]
        }
    }
    close $handle
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout capacitance slew} -digits 1 > $::report_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -digits 1 > $::report_dir/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_limits.txt
    report_design_area > $::report_dir/${stage}_area.txt
    write_endpoint_slacks $stage {func_slow} {func_fast shift_fast}
    report_path_classes $::report_dir/${stage}_classes.txt func_slow
}

# Slack of every endpoint, one file per check, for the margin table and the
# correlation with sign-off. Empty scene lists time the default scene.
proc write_endpoint_slacks {stage setup_scenes hold_scenes} {
    foreach {kind delay scenes} [list setup max $setup_scenes hold min $hold_scenes] {
        set file $::report_dir/${stage}_endpoints_$kind.txt
        set options [list -path_delay $delay -format end -group_path_count 1000000 \
            -endpoint_path_count 1 -digits 2]
        if {[llength $scenes] == 0} {
            report_checks {*}$options > $file
            continue
        }
        file delete $file
        foreach scene $scenes {
            report_checks {*}$options -scenes $scene >> $file
        }
    }
}
