# ============================================================================
# pdn.tcl
# Power grid, SRAM straps and bump sites
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

load_checkpoint $out_dir/1_floorplan.odb
source $LAYER_RC_TCL
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Pitches
# ----------------------------------------------------------------------------

# M5 straps sit in the middle of the free M7 zones, so that the M5 to M8 via
# stacks never land on a reserved M7 track. VSS runs half a pitch after VDD.
set core    [$block getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set group   $MESH_M7_STRIPE_PITCH
set first_stripe [lindex [mesh_m7_stripes $core_lx $core_ux 0 1] 0]
set free_center  [expr {[lindex $first_stripe 2] + ($group - $MESH_M7_STRIPE_WIDTH) / 2.0}]

# A settings file may set m5_groups, the reservation groups from one VDD
# strap to the next, to an even number other than 4.
if {![info exists m5_groups]} {
    set m5_groups 4
}
set m5_width   0.120
set m5_pitch   [expr {$m5_groups * $group}]
set m5_offset  [expr {$free_center - $core_lx - $m5_width / 2.0}]
set m5_spacing [expr {$m5_groups / 2 * $group - $m5_width}]

set m6_width   0.288
set m6_pitch   5.400
set m6_offset  0.513
set m6_spacing 0.096

# M8 straps fall in the gap between M6 pairs, so the stacks' M6 landing pads
# never touch an M6 strap of the other net.
set m8_width   1.600
set m8_pitch   [expr {2 * $m6_pitch}]
set m8_offset  2.000
set m8_spacing [expr {$m6_pitch - $m8_width}]

set m9_width   1.600
set m9_pitch   7.200
set m9_offset  2.000
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' M4 supply stripes meet the core's M5 straps, which run over them.
define_pdn_grid -name sram -macro -cells $MACRO_NAME -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -failed_via_report $report_dir/pdn_failed_vias.txt

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------

# A checkerboard of 16 um pads at 25.2 um, so each rail has a bump every
# 50.4 um along rows and columns. Every pad is centred on an M9 strap of its
# net and feeds the three straps of that net under it, at three heights.
set bump_pitch 25.2
set bump_pad   16.0

proc m9_strap_centers {net_name} {
    set centers {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centers]
}

set die    [$block getDieArea]
set die_w  [to_um [$die dx]]
set die_h  [to_um [$die dy]]
set columns [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_h - $bump_pad) / $bump_pitch)) + 1}]
set x_start [expr {($die_w - ($columns - 1) * $bump_pitch) / 2.0}]
set y_start [expr {($die_h - ($rows - 1) * $bump_pitch) / 2.0}]
set straps(VDD) [m9_strap_centers VDD]
set straps(VSS) [m9_strap_centers VSS]

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [to_dbu [expr {$x_start + $column * $bump_pitch}]]
        set y [expr {$y_start + $row * $bump_pitch}]
        set best ""
        foreach center $straps($net) {
            if {$best eq "" || abs($center - $x) < abs($best - $x)} {
                set best $center
            }
        }
        set points {}
        foreach center $straps($net) {
            if {abs($center - $best) > [to_dbu [expr {$bump_pad / 2.0}]]} {
                continue
            }
            foreach dy [list [expr {-$bump_pad / 2.0 + 1.0}] 0.0 [expr {$bump_pad / 2.0 - 1.0}]] {
                lappend points [list [to_um $center] [expr {$y + $dy}]]
            }
        }
        lappend bumps [list $net [to_um $best] $y $points]
    }
}

set toml [open $out_dir/power_sources.toml w]
set table [open $report_dir/bump_sites.txt w]
puts $table [format "# %d x %d bumps, pitch %.1f um, pad %.1f um" $columns $rows $bump_pitch $bump_pad]
foreach net {VDD VSS} {
    set entries {}
    foreach bump $bumps {
        lassign $bump bump_net x y points
        if {$bump_net ne $net} {
            continue
        }
        puts $table [format "%s %8.3f %8.3f %d" $net $x $y [llength $points]]
        foreach point $points {
            lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
        }
    }
    puts $toml "sources.$net = \[[join $entries {, }]\]"
}
close $toml
close $table
puts "pdn: [llength $bumps] bump sites, $columns x $rows"

write_checkpoint_files 1_grid
