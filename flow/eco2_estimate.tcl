# ============================================================================
# eco2_estimate.tcl
# Expected ECO 2 savings from the sign-off reports
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]
source $flow_dir/eco2_common.tcl

set start_odb    [setting ECO_START_ODB $root_dir/build/eco1/pnr/naknek_spm.final.odb]
set spef_dir     [setting ECO2_SIGNOFF_SPEF $root_dir/build/signoff/naknek_spm-eco1/parasitics]
set power_table  [setting ECO2_SIGNOFF_POWER $root_dir/build/signoff/naknek_spm-eco1/power/instances.tsv]
set trial_dir    [setting ECO2_TRIAL_REPORTS $root_dir/build/eco2/trial/reports]
set size_guard   5.0
set setup_floor  $setup_margin(route)

foreach path [list $power_table $trial_dir/eco2.txt $trial_dir/eco2_removed_sram.txt $trial_dir/eco2_removed_other.txt] {
    if {![file exists $path]} {
        error "eco2_estimate: missing input $path"
    }
}

load_eco2_scenes $start_odb $spef_dir
set_dont_use [concat $DONT_USE_CELLS $SLVT_CELLS]
set block  [ord::get_db_block]
set report [open $report_dir/eco2_estimate.txt w]

# ----------------------------------------------------------------------------
# Sign-off power by cell
# ----------------------------------------------------------------------------

# Power at TT on the workload, per cell, in W: internal, switching, leakage
array set signoff_power {}
set handle [open $power_table]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "eco2_estimate: unexpected power table header: $header"
}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "eco2_estimate: unreadable power table line: $line"
    }
    lassign $fields name master internal switching leakage total
    set signoff_power($name) [list $master $internal $switching $leakage]
}
close $handle

proc mw {watts} {
    return [format %.4f [expr {$watts * 1e3}]]
}

# ----------------------------------------------------------------------------
# Power by threshold voltage and class
# ----------------------------------------------------------------------------

set clock_cells [clock_network_cells]
array set group {}
foreach name [array names signoff_power] {
    lassign $signoff_power($name) master internal switching leakage
    set class [cell_class $name $master]
    if {[dict exists $clock_cells [string map {[ \\[ ] \\]} $name]]} {
        set class clock
    }
    set flavour [vt_of $master]
    if {$flavour eq ""} {
        set flavour -
    }
    set key "$flavour $class"
    if {![info exists group($key)]} {
        set group($key) {0 0.0 0.0 0.0}
    }
    lassign $group($key) count sum_internal sum_switching sum_leakage
    set group($key) [list [incr count] [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}

puts $report "1  Power at TT on the workload by threshold voltage and cell class (sign-off, mW)"
puts $report ""
puts $report [format "%-3s %-11s %7s %10s %10s %10s" vt class cells internal switching leakage]
foreach key [lsort [array names group]] {
    lassign $group($key) count sum_internal sum_switching sum_leakage
    puts $report [format "%-3s %-11s %7d %10s %10s %10s" {*}$key $count [mw $sum_internal] [mw $sum_switching] [mw $sum_leakage]]
}
puts $report ""

# ----------------------------------------------------------------------------
# Hold chains timed with the chain out
# ----------------------------------------------------------------------------

# The trial run of the hold pass took each chain out, routed, extracted and
# timed every scene, and put back the chains that failing paths crossed.
# A removed buffer saves its own internal and leakage power; the switching
# of its output net is counted apart, since its loads stay on the new net.
puts $report "2  Hold buffers that stay out in the trial of the hold pass"
puts $report ""
puts $report [format "%-6s %8s %9s %10s %10s %10s" class buffers area_um2 internal leakage switching]
set hold_area 0.0
set hold_power 0.0
set hold_switching 0.0
foreach class {sram other} {
    set count 0
    set area 0.0
    set internal 0.0
    set leakage 0.0
    set switching 0.0
    set handle [open $trial_dir/eco2_removed_$class.txt]
    while {[gets $handle line] >= 0} {
        lassign $line name master
        if {![info exists signoff_power($name)]} {
            error "eco2_estimate: no sign-off power for $name"
        }
        lassign $signoff_power($name) - cell_internal cell_switching cell_leakage
        incr count
        set area [expr {$area + [master_area $master]}]
        set internal [expr {$internal + $cell_internal}]
        set leakage [expr {$leakage + $cell_leakage}]
        set switching [expr {$switching + $cell_switching}]
    }
    close $handle
    puts $report [format "%-6s %8d %9.2f %10s %10s %10s" $class $count $area [mw $internal] [mw $leakage] [mw $switching]]
    set hold_area [expr {$hold_area + $area}]
    set hold_power [expr {$hold_power + $internal + $leakage}]
    set hold_switching [expr {$hold_switching + $switching}]
}
puts $report ""

# ----------------------------------------------------------------------------
# Sizes and threshold voltages on the sign-off extraction
# ----------------------------------------------------------------------------

# The default activity gives each swapped cell's ratio of new to old
# internal and leakage power, which scales its sign-off figures.
set typical_scene [sta::find_scene func_typical]
proc own_power {names} {
    set result [dict create]
    foreach name $names {
        lassign [sta::instance_power [get_cells $name] $::typical_scene] internal switching leakage
        dict set result $name [list $internal $leakage]
    }
    return $result
}

proc swap_saving {swaps before after} {
    set saving 0.0
    foreach swap $swaps {
        set name [lindex $swap 0]
        set plain [string map {\\ {}} $name]
        if {![info exists ::signoff_power($plain)]} {
            error "eco2_estimate: no sign-off power for $plain"
        }
        lassign $::signoff_power($plain) - internal switching leakage
        lassign [dict get $before $name] internal_before leakage_before
        lassign [dict get $after $name] internal_after leakage_after
        if {$internal_before > 0} {
            set saving [expr {$saving + $internal * (1.0 - $internal_after / $internal_before)}]
        }
        if {$leakage_before > 0} {
            set saving [expr {$saving + $leakage * (1.0 - $leakage_after / $leakage_before)}]
        }
    }
    return $saving
}

lassign [worst_slacks] setup hold
puts $report [format "3  Sizes and threshold voltages on the sign-off extraction (start setup %.2f ps, hold %.2f ps)" $setup $hold]
puts $report ""

set families [size_families]
set candidates [size_candidates $clock_cells $families]
set before [own_power [lmap candidate $candidates {lindex $candidate 0}]]
set resized [swap_in_batches $candidates [expr {$setup_floor + $size_guard}] 500 1]
set after [own_power [lmap swap $resized {lindex $swap 0}]]
set size_area 0.0
foreach swap $resized {
    lassign $swap name old_master new_master
    set size_area [expr {$size_area + [master_area $old_master] - [master_area $new_master]}]
}
set size_power [swap_saving $resized $before $after]
lassign [worst_slacks] setup hold
puts $report [format "one size down  %5d candidates  %5d taken  %8.2f um2  %s mW  setup after %.2f ps" \
    [llength $candidates] [llength $resized] $size_area [mw $size_power] $setup]

set candidates [vt_candidates $clock_cells]
set before [own_power [lmap candidate $candidates {lindex $candidate 0}]]
set swapped [swap_in_batches $candidates $setup_floor 1000 1]
set after [own_power [lmap swap $swapped {lindex $swap 0}]]
set vt_power [swap_saving $swapped $before $after]
lassign [worst_slacks] setup hold
puts $report [format "LVT to RVT     %5d candidates  %5d taken  %8.2f um2  %s mW  setup after %.2f ps" \
    [llength $candidates] [llength $swapped] 0.0 [mw $vt_power] $setup]
puts $report ""

# ----------------------------------------------------------------------------
# Expected savings and goals
# ----------------------------------------------------------------------------

set power_saving [expr {$hold_power + $size_power + $vt_power}]
set area_saving  [expr {$hold_area + $size_area}]
puts $report "4  Expected savings"
puts $report ""
puts $report [format "power  %s mW (hold buffers %s, sizes %s, threshold voltage %s); hold buffer output switching %s mW not counted" \
    [mw $power_saving] [mw $hold_power] [mw $size_power] [mw $vt_power] [mw $hold_switching]]
puts $report [format "area   %.2f um2 (hold buffers %.2f, sizes %.2f)" $area_saving $hold_area $size_area]
close $report
