# ============================================================================
# tile_smoke.tcl
# Two copies of the abstract placed and routed in a tile
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set tile_dir     [setting TILE_DIR $root_dir/build/views_tile]
set abstract_lef [setting TILE_LEF [setting VIEW_DIR $root_dir/build/views]/$top.lef]
set drc_report   $tile_dir/tile_smoke_drc.rpt
set route_log    $tile_dir/tile_smoke_route.log

# The router's result depends on its thread count, so it is fixed here.
set_thread_count 4

proc stop {message} {
    puts "tile_smoke: $message"
    puts "tile_smoke: FAIL"
    exit 1
}

if {![file exists $abstract_lef]} {
    stop "missing $abstract_lef"
}
file mkdir $tile_dir
file delete $drc_report $route_log $tile_dir/tile_smoke.guide

read_lef $TECH_LEF
if {[catch {read_lef $abstract_lef} message]} {
    stop "$abstract_lef does not read: $message"
}
set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster $top]
if {$master eq "NULL" || $master eq ""} {
    stop "no macro $top in $abstract_lef"
}

# ----------------------------------------------------------------------------
# Tile outline and placement
# ----------------------------------------------------------------------------

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip tile_smoke]
$block setDefUnits [$tech getDbUnitsPerMicron]

set block_width  [$master getWidth]
set block_height [$master getHeight]

# Both margins are whole multiples of 0.192 um, the common pitch of M4 to M7,
# so the pins of the R0 copy sit on the tile's tracks. The check runs at these
# margins; TILE_MARGIN_X and TILE_MARGIN_Y move the copies only for the tile
# scan (make tile-scan), which measures where the global router's cell grid
# falls on the copies.
set margin_x    [to_dbu [setting TILE_MARGIN_X 9.216]]
set margin_y    [to_dbu [setting TILE_MARGIN_Y 10.368]]
set keep_out    [to_dbu 2.0]
set pitch       [to_dbu $MESH_M7_STRIPE_PITCH]
set first_r0    [to_dbu 2.688]
set first_my    [to_dbu 2.394]

# Copy b is placed at the first position at least the keep-out away whose
# stripes continue the stripe grid of copy a (Naknek-SPM Integration Notes,
# section 2.3), so the gap comes out wider than the keep-out. TILE_ORIENT_B
# set to R0 gives a tile without a mirrored copy.
set orient_b [setting TILE_ORIENT_B MY]
if {$orient_b ni {R0 MY}} {
    stop "TILE_ORIENT_B must be R0 or MY, not $orient_b"
}
set first_b [expr {$orient_b eq "MY" ? $first_my : $first_r0}]
set x_a   $margin_x
set x_b   [expr {$x_a + $block_width + $keep_out}]
set shift [expr {(($x_a + $first_r0) - ($x_b + $first_b)) % $pitch}]
set x_b   [expr {$x_b + ($shift + $pitch) % $pitch}]
set y_ab  $margin_y

set die_width  [expr {$x_b + $block_width + $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]

set copies [dict create a [list R0 $x_a $first_r0] b [list $orient_b $x_b $first_b]]
dict for {copy spec} $copies {
    lassign $spec orient x first
    set inst [odb::dbInst_create $block $master $copy]
    $inst setOrient $orient
    $inst setLocation $x $y_ab
    $inst setPlacementStatus FIRM
}

source $TRACKS_TCL

# Wherever the stripes of a mirrored copy sit on the M7 tracks, its M5 pins
# lie half a track off the kit's M5 pattern, so a tile with MY copies adds a
# second M5 pattern half a pitch over (Naknek-SPM Integration Notes, section
# 2.3). TILE_SECOND_M5 set to 0 leaves it out.
set second_m5 [setting TILE_SECOND_M5 [expr {$orient_b eq "MY"}]]
if {$second_m5} {
    make_tracks M5 -x_offset 0.036 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
}

puts [format "tile_smoke: die %.3f x %.3f um, copy a R0 at x %.3f, copy b %s at x %.3f, gap %.3f um, margin y %.3f um" \
    [to_um $die_width] [to_um $die_height] [to_um $x_a] $orient_b [to_um $x_b] [to_um [expr {$x_b - $x_a - $block_width}]] [to_um $margin_y]]

# ----------------------------------------------------------------------------
# Track grids
# ----------------------------------------------------------------------------

# Origin and step of the layer's tracks across its routing direction
proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        return [lrange [$grid getGridPatternX 0] 0 2]
    }
    return [lrange [$grid getGridPatternY 0] 0 2]
}

proc snap_to_track {layer_name value} {
    lassign [track_grid $layer_name] origin count step
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

proc track_offset {layer_name value} {
    lassign [track_grid $layer_name] origin count step
    set offset [expr {($value - $origin) % $step}]
    return [expr {min($offset, $step - $offset)}]
}

# ----------------------------------------------------------------------------
# Pins of the placed copies
# ----------------------------------------------------------------------------

# Pin shapes of one instance pin in tile coordinates, as {layer x1 y1 x2 y2}
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer eq "NULL" || $layer eq ""} {
                continue
            }
            switch -- [$inst getOrient] {
                R0 {
                    set x1 [expr {[$box xMin] + [$geometry xMin]}]
                    set x2 [expr {[$box xMin] + [$geometry xMax]}]
                }
                MY {
                    set x1 [expr {[$box xMax] - [$geometry xMax]}]
                    set x2 [expr {[$box xMax] - [$geometry xMin]}]
                }
                default {
                    error "orientation [$inst getOrient] of [$inst getName] not handled"
                }
            }
            lappend shapes [list [$layer getName] $x1 [expr {[$box yMin] + [$geometry yMin]}] \
                $x2 [expr {[$box yMin] + [$geometry yMax]}]]
        }
    }
    return $shapes
}

# Side, layer and position along the edge of the port for a copy pin. A pin
# on the copy's west or east edge gets its port on that tile edge, unless the
# other copy stands there, and then on the north edge above the gap.
proc port_for_pin {iterm} {
    set inst  [$iterm getInst]
    set box   [$inst getBBox]
    lassign [lindex [pin_shapes $iterm] 0] layer x1 y1 x2 y2
    set gaps [dict create \
        south [expr {$y1 - [$box yMin]}] north [expr {[$box yMax] - $y2}] \
        west  [expr {$x1 - [$box xMin]}] east  [expr {[$box xMax] - $x2}]]
    set side south
    foreach name [dict keys $gaps] {
        if {[dict get $gaps $name] < [dict get $gaps $side]} {
            set side $name
        }
    }
    if {$side in {south north}} {
        return [list $side $layer [expr {($x1 + $x2) / 2}]]
    }
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {($side eq "west" && [$other_box xMax] <= [$box xMin])
            || ($side eq "east" && [$other_box xMin] >= [$box xMax])} {
            set edges [lsort -integer [list [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]]
            set centre [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]
            return [list north M5 [expr {$centre + [incr ::gap_ports] * [to_dbu 0.096]}]]
        }
    }
    return [list $side $layer [expr {($y1 + $y2) / 2}]]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

proc signal_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc connect_pin {net copy pin} {
    set inst [[ord::get_db_block] findInst $copy]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        stop "no pin $pin on the abstract"
    }
    $iterm connect $net
    return $iterm
}

# Top port on the die edge, one track wide and 0.2 um deep, on the track of
# its layer nearest to the given position along the edge
proc add_port {net name layer_name side position} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half  [expr {[$layer getWidth] / 2}]
    set depth [to_dbu 0.2]
    set centre [snap_to_track $layer_name $position]
    switch -- $side {
        south { set rect [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $depth}]] }
        north { set rect [list [expr {$centre - $half}] [expr {[$die yMax] - $depth}] [expr {$centre + $half}] [$die yMax]] }
        west  { set rect [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $depth}] [expr {$centre + $half}]] }
        east  { set rect [list [expr {[$die xMax] - $depth}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] }
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$rect
    $bpin setPlacementStatus FIRM
    return $rect
}

# Pin nets: one pin of a copy to a port on the tile edge that faces it
set pin_nets {
    a_core    a  core1_req_addr[0]
    a_clk     a  clk
    a_fill    a  fill_valid
    a_ready   a  fill_ready
    a_ahb     a  hrdata[0]
    a_scan    a  scan_in[3]
    b_core    b  core2_req_addr[0]
    b_clk     b  clk
    b_fill    b  fill_valid
    b_ready   b  fill_ready
    b_ahb     b  hwrite
    b_scan    b  scan_out[5]
}

# Copy nets: a pin of copy a to a pin of copy b
set copy_nets {
    ab_core   core0_req_ready  core0_req_addr[0]
    ab_ahb    hrdata[1]        hwdata[0]
}

# Cross nets: ports above and below a track of one stripe, which the router
# can only join on M7 over the copy. Stripe and track count from the copy's
# left edge, so track 0 and 7 are the outer tracks of a stripe.
# TILE_LAST_TRACK moves the two nets on track 7 to another track of their
# stripes; only the tile scan sets it.
set last_track [setting TILE_LAST_TRACK 7]
set cross_nets [list \
    a_over_first  a  40   0 \
    a_over_last   a  100  $last_track \
    b_over_first  b  30   0 \
    b_over_last   b  120  $last_track]

set net_pins  [dict create]
set off_grid  {}
set gap_ports -1
foreach {name copy pin} $pin_nets {
    set net   [signal_net $name]
    set iterm [connect_pin $net $copy $pin]
    lassign [port_for_pin $iterm] side layer position
    add_port $net $name $layer $side $position
    dict set net_pins $name "$copy/$pin (port $side, $layer)"
}

foreach {name pin_a pin_b} $copy_nets {
    set net [signal_net $name]
    connect_pin $net a $pin_a
    connect_pin $net b $pin_b
    dict set net_pins $name "a/$pin_a, b/$pin_b"
}

set track_pitch [to_dbu $M7_TRACK_PITCH]
set track_half  [to_dbu [expr {$M7_WIRE_WIDTH / 2.0}]]
set straight [dict create]
foreach {name copy stripe track} $cross_nets {
    lassign [dict get $copies $copy] orient x first
    set centre [expr {$x + $first + $stripe * $pitch + $track_half + $track * $track_pitch}]
    set net [signal_net $name]
    set south [add_port $net ${name}_s M7 south $centre]
    set north [add_port $net ${name}_n M7 north $centre]
    dict set straight $name [expr {[lindex $north 1] - [lindex $south 3] + abs([lindex $north 0] - [lindex $south 0])}]
    dict set net_pins $name "M7 track at x [format %.3f [to_um $centre]] (stripe $stripe, track $track of copy $copy)"
}

# Copy pins that miss the tile's tracks are noted, because the router then
# needs an off-track access to them.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
            continue
        }
        lassign [lindex [pin_shapes $iterm] 0] layer x1 y1 x2 y2
        set direction [[$tech findLayer $layer] getDirection]
        set centre [expr {$direction eq "VERTICAL" ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        set offset [track_offset $layer $centre]
        if {$offset} {
            lappend off_grid [format "%s/%s %s %.3f um" [$inst getName] [[$iterm getMTerm] getName] $layer [to_um $offset]]
        }
    }
}
puts "tile_smoke: [llength [$block getNets]] nets, [llength $off_grid] copy pins off the tile's tracks"
foreach line $off_grid {
    puts "  $line"
}

# ----------------------------------------------------------------------------
# Free M7 tracks over each copy
# ----------------------------------------------------------------------------

# A tile track is free when its wire keeps the M7 spacing to every M7
# obstruction of the copy. Runs of free tracks are the usable stripes.
set m7 [$tech findLayer M7]
lassign [track_grid M7] track_origin track_count track_step
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
# TILE_STRIPE_TRACKS expects wider openings; only the tile scan sets it, for
# its abstract copy with a guard track beside each stripe.
set stripe_tracks [setting TILE_STRIPE_TRACKS $MESH_M7_STRIPE_TRACKS]
set stripe_faults {}
set expected_stripes [llength [mesh_m7_stripes $core_margin [expr {[to_um $block_width] - $core_margin}] 0 1]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first_track [expr {int(ceil(double([$box xMin] - $track_origin) / $track_step))}]
    set last_track  [expr {int(floor(double([$box xMax] - $track_origin) / $track_step))}]
    set blocked [dict create]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || $layer eq "" || [$layer getName] ne "M7"} {
            continue
        }
        if {[$inst getOrient] eq "MY"} {
            set x1 [expr {[$box xMax] - [$obstruction xMax]}]
            set x2 [expr {[$box xMax] - [$obstruction xMin]}]
        } else {
            set x1 [expr {[$box xMin] + [$obstruction xMin]}]
            set x2 [expr {[$box xMin] + [$obstruction xMax]}]
        }
        set low  [expr {int(floor(double($x1 - $reach - $track_origin) / $track_step)) + 1}]
        set high [expr {int(ceil(double($x2 + $reach - $track_origin) / $track_step)) - 1}]
        for {set index [expr {max($low, $first_track)}]} {$index <= min($high, $last_track)} {incr index} {
            dict set blocked $index 1
        }
    }
    set runs {}
    set run 0
    for {set index $first_track} {$index <= $last_track + 1} {incr index} {
        if {$index <= $last_track && ![dict exists $blocked $index]} {
            incr run
        } elseif {$run} {
            lappend runs $run
            set run 0
        }
    }
    set widths [lsort -unique -integer $runs]
    puts "tile_smoke: copy [$inst getName] [$inst getOrient], [llength $runs] M7 stripes of {$widths} free tracks"
    if {[llength $runs] != $expected_stripes || $widths ne $stripe_tracks} {
        lappend stripe_faults "copy [$inst getName] has [llength $runs] stripes of {$widths} free M7 tracks, not $expected_stripes of $stripe_tracks"
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set start [clock milliseconds]
# TILE_FIRST_ROUTES set to 1 keeps the global router's first routes, overflow
# and all, in place of the rounds that remove overflow; only the tile scan sets
# it. The guides are written for the scan's reading.
set first_routes [setting TILE_FIRST_ROUTES 0]
set route_options [expr {$first_routes ? {-allow_congestion -congestion_iterations 0} : {}}]
if {$first_routes} {
    puts "tile_smoke: the global router's first routes are kept (tile scan setting)"
}
with_output_to_variable route_text {
    set route_failed [catch {
        global_route -verbose {*}$route_options -guide_file $tile_dir/tile_smoke.guide
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer $MIN_ROUTING_LAYER \
            -top_routing_layer    $MAX_ROUTING_LAYER \
            -droute_end_iter      20 \
            -verbose              1
    } route_message]
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set handle [open $route_log w]
puts $handle $route_text
close $handle

set complaints {}
foreach line [split $route_text \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend complaints $line
    }
}
puts [format "tile_smoke: routed in %.1f s, %d warnings or errors (%s)" $seconds [llength $complaints] $route_log]
foreach line [lsort -unique $complaints] {
    puts "  $line"
}

# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------

# Routed shapes of a net as {group layer x1 y1 x2 y2}, where the boxes of one
# via share a group
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set group  0
    set layer  ""
    set point  {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set point {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point]} {
                set half [expr {[$layer getWidth] / 2}]
                lassign $point xa ya
                lassign $next  xb yb
                lappend shapes [list [incr group] [$layer getName] \
                    [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
                    [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
            }
            set point $next
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $point x y
            incr group
            foreach box [$via getBoxes] {
                lappend shapes [list $group [[$box getTechLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            lassign $point x y
            lassign [$decoder getRect] dx1 dy1 dx2 dy2
            lappend shapes [list [incr group] [$layer getName] \
                [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
    }
    return $shapes
}

proc find_root {parents_name item} {
    upvar 1 $parents_name parents
    while {$parents($item) != $item} {
        set parents($item) $parents($parents($item))
        set item $parents($item)
    }
    return $item
}

# Number of separate pieces that the routed shapes and the pin shapes of a
# net form. A routed net is in one piece.
proc net_pieces {net} {
    set items {}
    foreach shape [wire_shapes $net] {
        lappend items [list wire[lindex $shape 0] {*}[lrange $shape 1 end]]
    }
    set terms 0
    foreach iterm [$net getITerms] {
        incr terms
        foreach shape [pin_shapes $iterm] {
            lappend items [list term$terms {*}$shape]
        }
    }
    foreach bterm [$net getBTerms] {
        incr terms
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend items [list term$terms [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set count [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        set parents($index) $index
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $items $i] group_i layer_i ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $items $j] group_j layer_j bx1 by1 bx2 by2
            if {$group_i eq $group_j
                || ($layer_i eq $layer_j && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2)} {
                set parents([find_root parents $i]) [find_root parents $j]
            }
        }
    }
    set roots {}
    for {set index 0} {$index < $count} {incr index} {
        if {[string match term* [lindex $items $index 0]]} {
            lappend roots [find_root parents $index]
        }
    }
    return [llength [lsort -unique $roots]]
}

set open_nets  {}
set detours    {}
set total_length 0
puts "tile_smoke: net              length (um)  pieces  pins"
foreach name [lsort [dict keys $net_pins]] {
    set net  [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" || $wire eq "" ? 0 : [$wire getLength]}]
    set total_length [expr {$total_length + $length}]
    set pieces [net_pieces $net]
    puts [format "  %-16s %11.3f  %6d  %s" $name [to_um $length] $pieces [dict get $net_pins $name]]
    if {$pieces != 1} {
        lappend open_nets "$name in $pieces pieces"
    }
    if {[dict exists $straight $name] && $length > [dict get $straight $name] * 1.02 + [to_dbu 1.0]} {
        lappend detours [format "%s is %.3f um long for %.3f um across the copy" \
            $name [to_um $length] [to_um [dict get $straight $name]]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {$route_failed} {
    lappend faults "router stopped: [lindex [split $route_message \n] 0]"
}
if {$route_failed} {
    set violations -1
} elseif {![file exists $drc_report]} {
    set violations -1
    lappend faults "no DRC report $drc_report"
} else {
    set handle [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {$violations > 0} {
    lappend faults "$violations routing violations in $drc_report"
}
foreach text $open_nets {
    lappend faults "open net $text"
}
foreach text $detours {
    lappend faults "detour: $text"
}
foreach text $stripe_faults {
    lappend faults "stripes: $text"
}

puts [format "tile_smoke: wire length %.3f um, %s violations, %d open nets, route %.1f s" \
    [to_um $total_length] [expr {$violations < 0 ? "uncounted" : $violations}] [llength $open_nets] $seconds]
if {[llength $faults]} {
    foreach text $faults {
        puts "  $text"
    }
    puts "tile_smoke: FAIL"
    exit 1
}
puts "tile_smoke: PASS"
