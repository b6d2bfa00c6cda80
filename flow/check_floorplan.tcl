# ============================================================================
# check_floorplan.tcl
# Placed layout held to the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set placed_def    [setting CHECK_DEF           $out_dir/2_place.def]
set floorplan_def [setting CHECK_FLOORPLAN_DEF $out_dir/1_floorplan.def]
set chain_file    [setting CHECK_CHAINS        $out_dir/scan_chains.txt]

set aspect_tolerance  0.005
set flush_tolerance   0.050
set chain_spread      0.01
set outline_tolerance 0.001

foreach path [list $placed_def $floorplan_def $chain_file] {
    if {![file exists $path]} {
        error "check_floorplan: missing $path"
    }
}

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

read_physical_views

# ----------------------------------------------------------------------------
# Starting utilization, on the floorplan database
# ----------------------------------------------------------------------------

read_def $floorplan_def
lassign [cell_areas] std_area tap_area macro_area
set start_utilization [expr {($std_area + $tap_area + $macro_area) / [core_area_um2]}]
verdict utilization [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.4f (cells %.1f, taps %.1f, SRAMs %.1f um2 over %.1f um2), target %.2f +- %.3f" \
        $start_utilization $std_area $tap_area $macro_area [core_area_um2] $target_utilization $utilization_tolerance]
odb::dbChip_destroy [[ord::get_db] getChip]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_def $placed_def
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_lx  [to_um [$die xMin]]
set die_ly  [to_um [$die yMin]]
set die_ux  [to_um [$die xMax]]
set die_uy  [to_um [$die yMax]]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set die_w [expr {$die_ux - $die_lx}]
set die_h [expr {$die_uy - $die_ly}]

verdict frozen_outline [expr {abs($die_w - $die_width) <= $outline_tolerance && abs($die_h - $die_height) <= $outline_tolerance
    && abs($die_lx) <= $outline_tolerance && abs($die_ly) <= $outline_tolerance}] \
    [format "die %.3f x %.3f um at (%.3f, %.3f), frozen %.3f x %.3f um at the origin" \
        $die_w $die_h $die_lx $die_ly $die_width $die_height]

set ratio [expr {$die_w / $die_h}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= $aspect_tolerance * $aspect_ratio}] \
    [format "die %.3f x %.3f um, ratio %.4f, target %.1f" $die_w $die_h $ratio $aspect_ratio]
verdict minimum_core [expr {$core_ux - $core_lx >= $min_core_width && $core_uy - $core_ly >= $min_core_height}] \
    [format "core %.3f x %.3f um, minimum %.0f x %.0f" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
        $min_core_width $min_core_height]

# ----------------------------------------------------------------------------
# Macros: rows, pairs, orientation
# ----------------------------------------------------------------------------

set srams [sram_insts]
verdict macro_count [expr {[llength $srams] == 16}] "[llength $srams] $MACRO_NAME instances"

foreach inst $srams {
    if {[regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number]} {
        set bank_inst([scan $number %d]) $inst
    }
}

set macro_faults {}
for {set bank 0} {$bank < 16} {incr bank} {
    if {![info exists bank_inst($bank)]} {
        lappend macro_faults "bank $bank missing"
        continue
    }
    set inst $bank_inst($bank)
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set left [expr {$bank % 2 == 0}]
    set name [$inst getName]
    if {$left && $orient ni {MY R180}} {
        lappend macro_faults "$name is $orient, pins must face east"
    }
    if {!$left && $orient ni {R0 MX}} {
        lappend macro_faults "$name is $orient, pins must face west"
    }
    if {$bank < 8 && abs([to_um [$box yMin]] - $core_ly) > $flush_tolerance} {
        lappend macro_faults "$name not flush with the south core edge"
    }
    if {$bank >= 8 && abs([to_um [$box yMax]] - $core_uy) > $flush_tolerance} {
        lappend macro_faults "$name not flush with the north core edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
}
set channels {}
foreach first {0 8} {
    for {set pair 0} {$pair < 4} {incr pair} {
        set left  [expr {$first + 2 * $pair}]
        set right [expr {$left + 1}]
        if {![info exists bank_inst($left)] || ![info exists bank_inst($right)]} {
            continue
        }
        set left_box  [$bank_inst($left) getBBox]
        set right_box [$bank_inst($right) getBBox]
        set channel [to_um [expr {[$right_box xMin] - [$left_box xMax]}]]
        lappend channels [format %.2f $channel]
        if {$channel < 12.0} {
            lappend macro_faults "banks $left and $right: channel $channel um"
        }
        if {$pair > 0 && [info exists bank_inst([expr {$left - 1}])]} {
            set gap [expr {[$left_box xMin] - [[$bank_inst([expr {$left - 1}]) getBBox] xMax]}]
            if {$gap != 0} {
                lappend macro_faults "banks [expr {$left - 1}] and $left do not abut ([to_um $gap] um)"
            }
        }
    }
}
verdict macro_placement [expr {[llength $macro_faults] == 0}] \
    [expr {[llength $macro_faults] ? [join $macro_faults {; }] : "two rows of four facing pairs, channels $channels um"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [to_dbu $macro_halo]
set intrusions {}
set keep_outs {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend intrusions "[$inst getName] in $name"
        }
    }
}
verdict keep_out [expr {[llength $intrusions] == 0}] \
    "[llength $intrusions] cells within $macro_halo um of an SRAM [lrange $intrusions 0 4]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
    upvar die_lx lx die_ly ly die_ux ux die_uy uy
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set layer [[$box getTechLayer] getName]
            if {[to_um [$box yMin]] <= $ly + 0.001} { return [list bottom $x $layer] }
            if {[to_um [$box yMax]] >= $uy - 0.001} { return [list top $x $layer] }
            if {[to_um [$box xMin]] <= $lx + 0.001} { return [list left $y $layer] }
            if {[to_um [$box xMax]] >= $ux - 0.001} { return [list right $y $layer] }
            return [list inside $x $layer]
        }
    }
    return [list none 0 none]
}

set sram_height [to_um [[[ord::get_db] findMaster $MACRO_NAME] getHeight]]
set spine_ly [expr {$core_ly + $sram_height}]
set spine_uy [expr {$core_uy - $sram_height}]
set quarter  [expr {$die_w / 4.0}]
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    lassign [pin_place $bterm] edge position layer
    if {[regexp {^core([0-3])_} $name -> port]} {
        set ok [expr {$edge eq "bottom" && $position >= $port * $quarter && $position <= ($port + 1) * $quarter}]
        set want "bottom quarter $port"
    } elseif {$name in {clk rst_n}} {
        set ok [expr {$edge eq "bottom" && abs($position - $die_w / 2.0) <= 5.0}]
        set want "middle of the bottom edge"
    } elseif {[string match fill_* $name] || [string match wb_* $name]} {
        set ok [expr {$edge eq "left" && $position >= $spine_ly && $position <= $spine_uy}]
        set want "left edge within the spine"
    } elseif {[string match h* $name] || [string match scan_* $name] || $name eq "test_mode"} {
        set ok [expr {$edge eq "top"}]
        set want "top edge"
    } else {
        set ok 0
        set want "a known group"
    }
    if {!$ok} {
        lappend pin_faults "$name on $edge at [format %.2f $position] um, wants $want"
    }
    set layer_index [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$layer_index > [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {
        lappend pin_faults "$name on $layer above $MAX_ROUTING_LAYER"
    }
}
verdict pin_sides [expr {[llength $pin_faults] == 0}] \
    "$pin_count signal pins, [llength $pin_faults] misplaced [lrange $pin_faults 0 4]"

# ----------------------------------------------------------------------------
# Routing layers and the M7 reservation
# ----------------------------------------------------------------------------

verdict max_signal_layer [expr {$MAX_ROUTING_LAYER eq "M7" && [lsearch $POWER_ONLY_LAYERS M8] >= 0
    && [lsearch $POWER_ONLY_LAYERS M9] >= 0}] "signals to $MAX_ROUTING_LAYER, power only on $POWER_ONLY_LAYERS"

set expected [mesh_m7_stripes $core_lx $core_ux $die_ly $die_uy]
set found {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
        continue
    }
    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set missing 0
foreach stripe $expected {
    lassign $stripe x1 y1 x2 y2
    set want [list [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
    set hit 0
    foreach box $found {
        lassign $box fx1 fy1 fx2 fy2
        if {$fx1 <= [lindex $want 0] && $fx2 >= [lindex $want 2] && $fy1 <= [lindex $want 1] && $fy2 >= [lindex $want 3]} {
            set hit 1
            break
        }
    }
    if {!$hit} {
        incr missing
    }
}
verdict m7_stripes [expr {[llength $expected] > 0 && $missing == 0}] \
    "[llength $expected] stripes expected, [llength $found] M7 blockages, $missing missing"

# Any metal on M7 over a stripe: grid wires, via landings, pins, routed wires
set stripe_boxes {}
foreach stripe $expected {
    lassign $stripe x1 y1 x2 y2
    lappend stripe_boxes [list [to_dbu $x1] [to_dbu $x2]]
}
proc on_stripe {x1 x2} {
    foreach stripe $::stripe_boxes {
        lassign $stripe sx1 sx2
        if {$x1 < $sx2 && $x2 > $sx1} {
            return 1
        }
    }
    return 0
}
set metal_faults {}
set power_layer_faults {}
set m7_shapes 0
set m7_routed 0
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach shape $shapes {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M7"} {
                    continue
                }
                incr m7_shapes
                if {[on_stripe [$shape xMin] [$shape xMax]]} {
                    lappend metal_faults "[$net getName] M7 at [to_um [$shape xMin]] [to_um [$shape yMin]]"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [[$shape getVia] getTechLayer]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $POWER_ONLY_LAYERS} {
                lappend power_layer_faults "[$net getName] routed on $layer"
            }
        }
        if {"M7" ni $layers} {
            continue
        }
        incr m7_routed
        if {[on_stripe [$shape xMin] [$shape xMax]]} {
            lappend metal_faults "[$net getName] routed M7 at [to_um [$shape xMin]]"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7" && [on_stripe [$box xMin] [$box xMax]]} {
                lappend metal_faults "pin [$bterm getName] on a stripe"
            }
        }
    }
}
verdict m7_free [expr {[llength $metal_faults] == 0}] \
    "$m7_shapes M7 supply shapes, $m7_routed routed M7 shapes, [llength $metal_faults] on reserved tracks [lrange $metal_faults 0 4]"
verdict power_only_layers [expr {[llength $power_layer_faults] == 0}] \
    "[llength $power_layer_faults] routed signal shapes on $POWER_ONLY_LAYERS [lrange $power_layer_faults 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set handle [open $chain_file]
set chain_lines [split [string trim [read $handle]] \n]
close $handle
foreach line $chain_lines {
    if {[string match #* $line]} {
        continue
    }
    lassign $line chain position kind name clock
    lappend chain_elements($chain) [list $kind $name $clock]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Net behind any buffers and inverter pairs that repair put on a net. An odd
# number of inverters counts as a different net. The depth bound only stops
# a loop: shift-mode hold repair strings up to 19 delay cells on the scan
# enable of the 16 KB derivative.
proc source_net {net} {
    set inverters 0
    for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inverters
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [pin_net [$driver getInst] A]
    }
    return [expr {$inverters % 2 ? "inverted $net" : $net}]
}

lassign $LOCKUP_LATCH_PINS lockup_d lockup_clk lockup_q
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {![info exists chain_elements($chain)]} {
        lappend chain_faults "chain $chain missing"
        continue
    }
    set flops 0
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last ""
    set seen_lockup 0
    foreach element $chain_elements($chain) {
        lassign $element kind name clock
        set inst [find_inst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            lappend chain_faults "chain $chain: $name not in the layout"
            break
        }
        if {$kind eq "lockup"} {
            set input [pin_net $inst $lockup_d]
            set output [pin_net $inst $lockup_q]
            set seen_lockup 1
        } else {
            incr flops
            if {$seen_lockup && $clock eq "hclk"} {
                lappend chain_faults "chain $chain: hclk flop $name after the lockup latch"
            }
            set input [pin_net $inst $SCAN_IN_PIN]
            set output [pin_net $inst QN]
            set last $name
        }
        if {[source_net $input] ne $previous} {
            lappend chain_faults "chain $chain: $name not fed by the element before it"
            break
        }
        set previous $output
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out_net eq "NULL" || [source_net $out_net] ne $previous} {
        lappend chain_faults "chain $chain: scan_out\[$chain\] not driven by its last flop"
    }
    if {[string match *stage1* $last]} {
        lappend chain_faults "chain $chain ends on synchronizer stage $last"
    }
    lappend lengths $flops
}
set lengths_sorted [lsort -integer $lengths]
set shortest [lindex $lengths_sorted 0]
set longest  [lindex $lengths_sorted end]
set allowed  [expr {max(2, int($chain_spread * $longest))}]
if {[llength $lengths] == 8 && $longest - $shortest > $allowed} {
    lappend chain_faults "lengths $shortest to $longest differ by more than $allowed"
}
verdict scan_chains [expr {[llength $lengths] == 8 && [llength $chain_faults] == 0}] \
    "lengths $lengths [lrange $chain_faults 0 4]"

set enable_faults 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm $SCAN_ENABLE_PIN]
    if {$iterm eq "NULL" || $iterm eq "" || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [source_net [$iterm getNet]]
    if {$net ne $scan_enable} {
        incr enable_faults
    }
}
verdict scan_enable [expr {$enable_faults == 0}] "$enable_faults scan flops not reached from scan_en through buffers and inverter pairs"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
