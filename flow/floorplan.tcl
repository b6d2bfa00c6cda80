# ============================================================================
# floorplan.tcl
# Outline, SRAM rows, taps, pins and M7 reservation
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]
source $flow_dir/scan.tcl

if {![file exists $netlist]} {
    error "missing netlist $netlist"
}

read_physical_views
read_slow_views
read_verilog $netlist
link_design $top

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap_flops

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

set srams [sram_insts]
if {[llength $srams] != 16} {
    error "expected 16 $MACRO_NAME instances, found [llength $srams]"
}
set macro_master [[lindex $srams 0] getMaster]
set macro_width  [to_um [$macro_master getWidth]]
set macro_height [to_um [$macro_master getHeight]]

# Bank number from the instance name (u_bank_3/..., u_bank[3]...)
proc bank_index {inst} {
    set name [$inst getName]
    if {[regexp {bank[^0-9]*([0-9]+)} $name -> number]} {
        return [scan $number %d]
    }
    if {[regexp {([0-9]+)} $name -> number]} {
        return [scan $number %d]
    }
    error "no bank number in $name"
}

foreach inst $srams {
    set bank [bank_index $inst]
    if {[info exists sram_of_bank($bank)]} {
        error "bank $bank named twice"
    }
    set sram_of_bank($bank) $inst
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $SITE]
    if {$site ne "NULL" && $site ne ""} {
        break
    }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

proc build_floorplan {sites rows} {
    global core_margin site_width row_height SITE
    set core_w [expr {$sites * $site_width}]
    set core_h [expr {$rows * $row_height}]
    set m $core_margin
    initialize_floorplan -site $SITE \
        -die_area  [list 0 0 [expr {$core_w + 2 * $m}] [expr {$core_h + 2 * $m}]] \
        -core_area [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]]
    source $::TRACKS_TCL
}

# Macro origin that puts the pins on M4 tracks, at or below y
proc on_m4_track {y orient} {
    global macro_height
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set pitch  [to_um [lindex [$grid getGridPatternY 0] 2]]
    set offset [to_um [lindex [$grid getGridPatternY 0] 0]]
    set pin [[[[ord::get_db] findMaster $::MACRO_NAME] findMTerm clk] getBBox]
    set pin_y [expr {([to_um [$pin yMin]] + [to_um [$pin yMax]]) / 2.0}]
    if {$orient in {MX R180}} {
        set pin_y [expr {$macro_height - $pin_y}]
    }
    set steps [expr {floor(($y + $pin_y - $offset) / $pitch + 1e-6)}]
    return [expr {$offset + $steps * $pitch - $pin_y}]
}

# Two rows of four facing pairs, flush with the core's south and north edges.
# Spare width beyond 20 um channels goes to the row ends when each end gets
# 15 um, room for taps, else into the channels.
proc place_srams {} {
    global sram_of_bank macro_width macro_height channel_width site_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_lx [to_um [$core xMin]]
    set core_ly [to_um [$core yMin]]
    set core_ux [to_um [$core xMax]]
    set core_uy [to_um [$core yMax]]
    set spare [expr {$core_ux - $core_lx - 8 * $macro_width}]
    if {$spare - 4 * $channel_width >= 30.0} {
        set channel $channel_width
    } else {
        set channel [expr {floor($spare / 4.0 / $site_width) * $site_width}]
    }
    set end_gap [expr {floor(($spare - 4 * $channel) / 2.0 / $site_width) * $site_width}]
    foreach inst [sram_insts] {
        $inst setPlacementStatus UNPLACED
    }
    foreach row {south north} first {0 8} {
        if {$row eq "south"} {
            set orient_left  MY
            set orient_right R0
            set y [on_m4_track [expr {$core_ly + 0.047}] R0]
        } else {
            set orient_left  R180
            set orient_right MX
            set y [on_m4_track [expr {$core_uy - $macro_height}] MX]
        }
        set x [expr {$core_lx + $end_gap}]
        for {set pair 0} {$pair < 4} {incr pair} {
            foreach bank [list [expr {$first + 2 * $pair}] [expr {$first + 2 * $pair + 1}]] \
                    orient [list $orient_left $orient_right] step [list [expr {$macro_width + $channel}] $macro_width] {
                set inst $sram_of_bank($bank)
                place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
                    -orientation $orient -exact
                $inst setPlacementStatus FIRM
                set x [expr {$x + $step}]
            }
        }
    }
    return [list $channel $end_gap]
}

proc place_taps {} {
    global TAP_CELL TAP_DISTANCE macro_halo
    tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# Frozen die, core a whole number of sites and rows inside it
set sites [expr {($die_width - 2 * $core_margin) / $site_width}]
set rows  [expr {($die_height - 2 * $core_margin) / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error [format "die %.3f x %.3f um holds no whole number of sites and rows inside the %.2f um margin" \
        $die_width $die_height $core_margin]
}
set sites [expr {round($sites)}]
set rows  [expr {round($rows)}]
build_floorplan $sites $rows

set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
if {$core_w < $min_core_width || $core_h < $min_core_height} {
    error [format "core %.2f x %.2f um is below the arrangement's minimum of %.0f x %.0f um" \
        $core_w $core_h $min_core_width $min_core_height]
}

lassign [place_srams] channel end_gap
place_taps

lassign [cell_areas] std_area tap_area macro_area
set utilization [expr {($std_area + $tap_area + $macro_area) / [core_area_um2]}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    puts [format "floorplan: starting utilization %.4f is outside %.2f +- %.3f, the outline needs a new freeze" \
        $utilization $target_utilization $utilization_tolerance]
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Soft blockages keep the global placer out of the last 8 um of each channel
# at the spine, where the pin edges' wires turn into the spine and the global
# routes ran tightest. Repair and hold buffers may still go there.
set mouth_depth 8.0
for {set pair 0} {$pair < 8} {incr pair} {
    set left  [$sram_of_bank([expr {2 * $pair}]) getBBox]
    set right [$sram_of_bank([expr {2 * $pair + 1}]) getBBox]
    set x1 [expr {[$left xMax] + [to_dbu $macro_halo]}]
    set x2 [expr {[$right xMin] - [to_dbu $macro_halo]}]
    if {$pair < 4} {
        set y2 [$left yMax]
        set y1 [expr {$y2 - [to_dbu $mouth_depth]}]
    } else {
        set y1 [$left yMin]
        set y2 [expr {$y1 + [to_dbu $mouth_depth]}]
    }
    [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w  [to_um [$die dx]]
set die_h  [to_um [$die dy]]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc edge_span {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

set spine_ly [expr {$core_ly + $macro_height + $macro_halo}]
set spine_uy [expr {$core_uy - $macro_height - $macro_halo}]
set quarter  [expr {$die_w / 4.0}]
set middle   [expr {$die_w / 2.0}]

# Core ports by quarter of the south edge, clock and reset at its middle
for {set port 0} {$port < 4} {incr port} {
    set from [expr {$port * $quarter + 2.0}]
    set to   [expr {($port + 1) * $quarter - 2.0}]
    if {$port == 1} { set to   [expr {$middle - 3.0}] }
    if {$port == 2} { set from [expr {$middle + 3.0}] }
    set_io_pin_constraint -pin_names [ports_matching core${port}_*] -region [edge_span bottom $from $to]
}
set_io_pin_constraint -pin_names {clk rst_n} -region [edge_span bottom [expr {$middle - 2.0}] [expr {$middle + 2.0}]]

# Fill and write-back on the west edge, within the spine
set_io_pin_constraint -pin_names [ports_matching {fill_* wb_*}] -region [edge_span left $spine_ly $spine_uy]

# Fabric and test on the north edge: AHB-Lite to the west half, each scan
# pair in its own eighth so that chain i can start and end below it
set_io_pin_constraint -pin_names [ports_matching {h*}] -region [edge_span top 2.0 [expr {$middle - 2.0}]]
for {set chain 0} {$chain < 8} {incr chain} {
    set from [expr {$chain * $die_w / 8.0 + 1.0}]
    set to   [expr {($chain + 1) * $die_w / 8.0 - 1.0}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region [edge_span top $from $to]
}
set_io_pin_constraint -pin_names {scan_en test_mode} -region [edge_span top [expr {$middle - 6.0}] [expr {$middle + 6.0}]]

# A grade that must fit release 1.0's site takes its pin table instead
if {[info exists pin_table] && $pin_table ne ""} {
    source $pin_table
} else {
    place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2.0
}

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------

# Stripes run the die's full height: the tile mesh crosses the block.
set die_ly [to_um [$die yMin]]
set die_uy [to_um [$die yMax]]
set m7 [[ord::get_db_tech] findLayer M7]
set stripes [mesh_m7_stripes $core_lx $core_ux $die_ly $die_uy]
foreach stripe $stripes {
    lassign $stripe x1 y1 x2 y2
    odb::dbObstruction_create $block $m7 [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
}
puts "floorplan: [llength $stripes] M7 reservation stripes"

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

set report [open $report_dir/floorplan.txt w]
puts $report [format "die            %.3f x %.3f um (%.4f)" $die_w $die_h [expr {$die_w / $die_h}]]
puts $report [format "core           %.3f x %.3f um, %.1f um2" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] [core_area_um2]]
puts $report [format "std cells      %.1f um2" $std_area]
puts $report [format "taps           %.1f um2" $tap_area]
puts $report [format "srams          %.1f um2" $macro_area]
puts $report [format "utilization    %.4f" $utilization]
puts $report [format "channel        %.3f um" $channel]
puts $report [format "row end gap    %.3f um" $end_gap]
puts $report [format "spine          %.3f um" [expr {$core_uy - $core_ly - 2 * $macro_height}]]
foreach bank [lsort -integer [array names sram_of_bank]] {
    set inst $sram_of_bank($bank)
    lassign [$inst getLocation] x y
    puts $report [format "bank %2d  %-28s %-5s %8.3f %8.3f" $bank [$inst getName] [$inst getOrient] [to_um $x] [to_um $y]]
}
close $report

write_checkpoint_files 1_floorplan
