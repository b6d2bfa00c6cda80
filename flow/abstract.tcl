# ============================================================================
# abstract.tcl
# Compact LEF abstract of the routed block
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set view_dir     [setting VIEW_DIR $root_dir/build/views]
set abstract_lef $view_dir/$top.lef
set final_odb    $out_dir/$top.final.odb

set clock_ports   {clk hclk}
set full_layers   {M1 M2 M3 M4 M5 M6}
set mesh_layer    M7
set strap_layer   M8
set strap_cut     V8
set supply_layer  M9

if {![file exists $final_odb]} {
    error "abstract: missing $final_odb"
}
read_physical_views
read_db $final_odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

proc um {value} {
    return [format %.3f [to_um $value]]
}

proc rect_text {rect} {
    lassign $rect x1 y1 x2 y2
    return "RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

proc transpose {rect flag} {
    if {!$flag} {
        return $rect
    }
    lassign $rect x1 y1 x2 y2
    return [list $y1 $x1 $y2 $x2]
}

# Rectangles covering the die less the holes. The polygon set is sliced in
# rows, and once more on its transpose, and the shorter list is kept.
proc region_rects {die_rect holes} {
    set best {}
    set best_count -1
    foreach flag {0 1} {
        set region [odb::newSetFromRect {*}[transpose $die_rect $flag]]
        if {[llength $holes]} {
            set cuts {}
            foreach hole $holes {
                lappend cuts [odb::newSetFromRect {*}[transpose $hole $flag]]
            }
            set region [odb::subtractSet $region [odb::orSets $cuts]]
        }
        set rects {}
        foreach rect [odb::getRectangles $region] {
            lappend rects [transpose [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $flag]
        }
        if {$best_count < 0 || [llength $rects] < $best_count} {
            set best $rects
            set best_count [llength $rects]
        }
    }
    return $best
}

proc merged_rects {rects} {
    if {[llength $rects] == 0} {
        return {}
    }
    set sets {}
    foreach rect $rects {
        lappend sets [odb::newSetFromRect {*}$rect]
    }
    set merged {}
    foreach rect [odb::getRectangles [odb::orSets $sets]] {
        lappend merged [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $merged
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set pin_text {}
set windows  [dict create]
set bterms   [$block getBTerms]

# Windows reach one pitch along the layer's routing direction and one
# spacing across it, so that a wire that ends on the pin keeps the
# end-of-line spacing (0.025 um on M2 to M5) to the obstruction.
foreach name [lsort -dictionary [lmap bterm $bterms {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set use  [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
    lappend pin_text "  PIN $name" \
        "    DIRECTION [$bterm getIoType] ;" \
        "    USE $use ;"
    set shape_count 0
    foreach bpin [$bterm getBPins] {
        lappend pin_text "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pin_text "      LAYER [$layer getName] ;" "        [rect_text $rect]"
            incr shape_count

            set along  [$layer getPitch]
            set across [$layer getSpacing]
            if {[$layer getDirection] eq "VERTICAL"} {
                lassign [list $across $along] grow_x grow_y
            } else {
                lassign [list $along $across] grow_x grow_y
            }
            lassign $rect x1 y1 x2 y2
            dict lappend windows [$layer getName] [list [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] \
                [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]]
        }
        lappend pin_text "    END"
    }
    if {$shape_count == 0} {
        error "abstract: port $name has no pin shape in $final_odb"
    }
    lappend pin_text "  END $name"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The M9 straps stop at the core, short of the die edge, and are fed from the
# bump pads above, so each net is one plain port without an abutment shape.
set strap_rects {}
foreach {net_name use} {VDD POWER VSS GROUND} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "abstract: no supply port $net_name"
    }
    lappend pin_text "  PIN $net_name" \
        "    DIRECTION INOUT ;" \
        "    USE $use ;" \
        "    PORT" \
        "      LAYER $supply_layer ;"
    set shape_count 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                continue
            }
            lappend pin_text "        [rect_text [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
            incr shape_count
        }
    }
    if {$shape_count == 0} {
        error "abstract: $net_name has no $supply_layer shape"
    }
    lappend pin_text "    END" "  END $net_name"

    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach via_box [$sbox getViaBoxes] {
                    if {[[$via_box getTechLayer] getName] eq $strap_layer} {
                        lappend strap_rects [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] eq $strap_layer} {
                lappend strap_rects [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Metal obstructions carry their layer's minimum width as design rule width,
# so that the tile router keeps the minimum spacing to them and not the wide
# metal spacing of a rectangle that spans the die.
proc obstruction_text {layer_name rects} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {[$layer getType] eq "ROUTING"} {
        set lines [list "    LAYER $layer_name DESIGNRULEWIDTH [um [$layer getWidth]] ;"]
    } else {
        set lines [list "    LAYER $layer_name ;"]
    }
    foreach rect $rects {
        lappend lines "      [rect_text $rect]"
    }
    return $lines
}

set obs_text {}
set counts   {}
foreach layer_name $full_layers {
    set holes [expr {[dict exists $windows $layer_name] ? [dict get $windows $layer_name] : {}}]
    set rects [region_rects $die_rect $holes]
    lappend obs_text {*}[obstruction_text $layer_name $rects]
    lappend counts "$layer_name [llength $rects]"
}

# M7 stays open over the reserved stripes. Each opening is one M7 spacing
# wider than its stripe on both sides, so that the tile wires on the outer
# reserved tracks keep their spacing to the obstruction. The nearest M7
# metal of the block, vias included, lies 0.096 um from a stripe.
set mesh_spacing [[$tech findLayer $mesh_layer] getSpacing]
set stripes [mesh_m7_stripes [to_um [$core xMin]] [to_um [$core xMax]] \
    [to_um [$die yMin]] [to_um [$die yMax]]]
set holes [expr {[dict exists $windows $mesh_layer] ? [dict get $windows $mesh_layer] : {}}]
foreach stripe $stripes {
    lassign $stripe x1 y1 x2 y2
    lappend holes [list [expr {[to_dbu $x1] - $mesh_spacing}] [$die yMin] [expr {[to_dbu $x2] + $mesh_spacing}] [$die yMax]]
}
set rects [region_rects $die_rect $holes]
lappend obs_text {*}[obstruction_text $mesh_layer $rects]
lappend counts "$mesh_layer [llength $rects]"

# V8 is blocked over the straps as well. A tile via onto an M9 supply pin
# beside a strap could otherwise come closer than 0.057 um to the V8 arrays
# of the mesh. V1 to V7 carry no obstruction, because a tile via there needs
# metal on both its layers and the metal obstructions already keep it out.
set rects [merged_rects $strap_rects]
if {[llength $rects] == 0} {
    error "abstract: no $strap_layer straps on the supply nets"
}
lappend obs_text {*}[obstruction_text $strap_layer $rects] {*}[obstruction_text $strap_cut $rects]
lappend counts "$strap_layer [llength $rects]" "$strap_cut [llength $rects]"

# ----------------------------------------------------------------------------
# LEF text
# ----------------------------------------------------------------------------

# Only a mirror about the y axis keeps the core ports south and the AHB-Lite
# pins north (Naknek-SPM Integration Notes, section 2.1).
set lines [list \
    "VERSION 5.8 ;" \
    "BUSBITCHARS \"\[\]\" ;" \
    "DIVIDERCHAR \"/\" ;" \
    "" \
    "MACRO $top" \
    "  CLASS BLOCK ;" \
    "  FOREIGN $top 0 0 ;" \
    "  ORIGIN 0 0 ;" \
    "  SIZE [um [$die dx]] BY [um [$die dy]] ;" \
    "  SYMMETRY Y ;"]
lappend lines {*}$pin_text "  OBS" {*}$obs_text "  END" "END $top" "" "END LIBRARY"

file mkdir $view_dir
set handle [open $abstract_lef w]
puts $handle [join $lines \n]
close $handle

puts "abstract: [llength $bterms] ports, obstruction rectangles [join $counts {, }]"
puts "abstract: wrote $abstract_lef ([file size $abstract_lef] bytes)"
