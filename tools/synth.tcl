# ============================================================================
# synth.tcl
# Synthesis of the block with gatesyn
# ============================================================================
#
# gatesyn tools/synth.tcl PLATFORM_TCL SDC OUT_DIR THREADS NUM_TAGS|- RTL_FILES..

lassign $argv platform_tcl sdc_file out_dir threads num_tags
set rtl_files [lrange $argv 5 end]
set top naknek_spm
if {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne ""} {
    set top $::env(DESIGN_TOP)
}

source $platform_tcl
file mkdir $out_dir
set_thread_count $threads

# A grade's settings file (FLOW_SETTINGS) may change the options below
set synth_nested_clock_gates 1
set synth_goal               balanced
set synth_effort             medium
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

# ----------------------------------------------------------------------------
# Libraries and wires
# ----------------------------------------------------------------------------

# The first Liberty sets the units (ps, fF); the SRAM view comes last
foreach lib $SYNTH_LIB_FILES {
    read_liberty $lib
}
read_lef $TECH_LEF
foreach lef $SC_LEFS {
    read_lef $lef
}
read_lef $MACRO_LEF

set_dont_use $SYNTH_DONT_USE
flow_source $LAYER_RC_TCL

set_tie_cells -high [list $TIE_HI_CELL $TIE_HI_PIN] -low [list $TIE_LO_CELL $TIE_LO_PIN]

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or twin registers
# stay, so that sign-off's register-by-register RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred gates get SE tied low; the scan step ties it to test_mode later.
# Without nested gates, registers behind a gate of the RTL keep their enable
# multiplexers, so that no gate is clocked by another.
if {$synth_nested_clock_gates} {
    set_clock_gating -cells $ICG_CELL
} else {
    set_clock_gating -cells $ICG_CELL -not_behind_gates
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# NUM_TAGS is overridden only for the sizing study; "-" keeps the RTL default
if {$num_tags eq "-"} {
    read_rtl -top $top {*}$rtl_files
} else {
    read_rtl -top $top -parameter NUM_TAGS=$num_tags {*}$rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages
set build_options {}
if {$synth_goal ne "balanced"} {
    lappend build_options -goal $synth_goal
}
if {$synth_effort ne "medium"} {
    lappend build_options -effort $synth_effort
}
synthesize -stages $out_dir/stages {*}$build_options
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                      > $out_dir/results.rpt
report_cell_usage -flat             > $out_dir/cell_usage.rpt
report_design_area                  > $out_dir/area.rpt
report_estimate -path_count 20      > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 10 > $out_dir/paths.rpt
report_checks -path_count 40 -group_path_count 40 -format end > $out_dir/endpoints.rpt

# Instance counts by Vt flavour and by cell family
array set by_vt     {}
array set by_family {}
set macros 0
set cells  0
set area   0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {$master eq $MACRO_NAME} {
        incr macros
        continue
    }
    incr cells
    if {![regexp {^(.*?)x[0-9p]+[A-Za-z]*_ASAP7_75t_([A-Z]+)$} $master -> family flavour]} {
        set family $master
        set flavour other
    }
    incr by_vt($flavour)
    incr by_family($family)
}

set channel [open $out_dir/cell_counts.rpt w]
puts $channel "num_tags          $num_tags"
puts $channel "standard_cells    $cells"
puts $channel "macros            $macros"
puts $channel "area_um2          [format %.1f $area]"
puts $channel ""
puts $channel "flavour  cells   share"
foreach flavour [lsort [array names by_vt]] {
    puts $channel [format "%-8s %6d  %5.1f%%" $flavour $by_vt($flavour) [expr {100.0 * $by_vt($flavour) / $cells}]]
}
puts $channel ""
puts $channel "family             cells"
foreach family [lsort [array names by_family]] {
    puts $channel [format "%-18s %6d" $family $by_family($family)]
}
close $channel
