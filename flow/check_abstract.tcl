# ============================================================================
# check_abstract.tcl
# LEF abstract held to the routed block and the M7 reservation
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set view_dir     [setting VIEW_DIR        $root_dir/build/views]
set abstract_lef [setting CHECK_LEF       $view_dir/$top.lef]
set max_bytes    [setting CHECK_MAX_BYTES 1000000]
set min_cover    [setting CHECK_MIN_COVER 0.99]
set final_odb    $out_dir/$top.final.odb

set full_layers  {M1 M2 M3 M4 M5 M6}
set supply_layer M9

proc stop {message} {
    puts "check_abstract: $message"
    puts "check_abstract: FAIL"
    exit 1
}

foreach path [list $abstract_lef $final_odb] {
    if {![file exists $path]} {
        stop "missing $path"
    }
}

read_physical_views
read_db $final_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die  [$block getDieArea]
set stripes [mesh_m7_stripes [to_um [$core xMin]] [to_um [$core xMax]] \
    [to_um [$die yMin]] [to_um [$die yMax]]]

if {[catch {read_lef $abstract_lef} message]} {
    stop "$abstract_lef does not read: $message"
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || $master eq ""} {
    stop "no macro $top in $abstract_lef"
}

set faults [dict create]
proc fault {rule text} {
    dict lappend ::faults $rule $text
}

proc box_key {box} {
    return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc rect_set {rects} {
    set sets {}
    foreach rect $rects {
        lappend sets [odb::newSetFromRect {*}$rect]
    }
    if {[llength $sets] == 0} {
        return [odb::newSetFromRect 0 0 0 0]
    }
    return [odb::orSets $sets]
}

proc set_area {region} {
    set area 0.0
    foreach rect [odb::getRectangles $region] {
        set area [expr {$area + double([$rect dx]) * [$rect dy]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Abstract geometry
# ----------------------------------------------------------------------------

set pin_keys   [dict create]
set pin_rects  [dict create]
foreach mterm [$master getMTerms] {
    dict set pin_keys [$mterm getName] {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || $layer eq ""} {
                continue
            }
            dict lappend pin_keys [$mterm getName] [box_key $box]
            dict lappend pin_rects [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set obs_rects [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} {
        continue
    }
    dict lappend obs_rects [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# File size
# ----------------------------------------------------------------------------

set bytes [file size $abstract_lef]
puts "check_abstract: size $bytes bytes, limit $max_bytes"
if {$bytes > $max_bytes} {
    fault size "$abstract_lef is $bytes bytes, over $max_bytes"
}

# ----------------------------------------------------------------------------
# Ports against the routed database
# ----------------------------------------------------------------------------

# Signal pins must carry exactly the shapes of the database. The supply pins
# carry the M9 straps only, because M8 is given as an obstruction.
set port_count 0
foreach bterm [$block getBTerms] {
    incr port_count
    set name [$bterm getName]
    if {![dict exists $pin_keys $name]} {
        fault ports "no PIN $name"
        continue
    }
    set lef_keys [lsort [dict get $pin_keys $name]]
    if {[llength $lef_keys] == 0} {
        fault ports "PIN $name has no shape"
        continue
    }
    set mterm [$master findMTerm $name]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fault ports "PIN $name is [$mterm getIoType], the port is [$bterm getIoType]"
    }
    set db_keys {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set key [box_key $box]
            if {[$bterm getSigType] in {POWER GROUND} && [lindex $key 0] ne $supply_layer} {
                continue
            }
            lappend db_keys $key
        }
    }
    set db_keys [lsort $db_keys]
    if {$lef_keys ne $db_keys} {
        set missing {}
        foreach key $db_keys {
            if {$key ni $lef_keys} {
                lappend missing $key
            }
        }
        set extra {}
        foreach key $lef_keys {
            if {$key ni $db_keys} {
                lappend extra $key
            }
        }
        fault ports "PIN $name shapes differ, missing {[lrange $missing 0 1]} extra {[lrange $extra 0 1]}"
    }
}
foreach name [dict keys $pin_keys] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        fault ports "PIN $name is no port of the block"
    }
}
puts "check_abstract: ports $port_count in the database, [dict size $pin_keys] PINs in the abstract"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set notes {}
foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
        fault supply "no PIN $name"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        fault supply "PIN $name is USE [$mterm getSigType], not $use"
    }
    set count 0
    foreach key [dict get $pin_keys $name] {
        if {[lindex $key 0] eq $supply_layer} {
            incr count
        }
    }
    if {$count == 0} {
        fault supply "PIN $name has no $supply_layer shape"
    }
    lappend notes "$name $count"
}
puts "check_abstract: supply $supply_layer shapes [join $notes {, }]"

# ----------------------------------------------------------------------------
# Obstruction cover of M1 to M6
# ----------------------------------------------------------------------------

# The open area is the die less a window around each pin shape, grown by the
# layer's minimum spacing.
set tech     [[ord::get_db] getTech]
set die_set  [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set notes {}
foreach layer_name $full_layers {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set windows {}
    if {[dict exists $pin_rects $layer_name]} {
        foreach rect [dict get $pin_rects $layer_name] {
            lassign $rect x1 y1 x2 y2
            lappend windows [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
                [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
        }
    }
    set open_set [odb::subtractSet $die_set [rect_set $windows]]
    set obs [expr {[dict exists $obs_rects $layer_name] ? [dict get $obs_rects $layer_name] : {}}]
    set covered [set_area [odb::andSet $open_set [rect_set $obs]]]
    set cover [expr {$covered / [set_area $open_set]}]
    lappend notes [format "%s %.2f%%" $layer_name [expr {100.0 * $cover}]]
    if {$cover < $min_cover} {
        fault cover [format "%s obstructions cover %.2f%% of the die outside the pin windows, under %.2f%%" \
            $layer_name [expr {100.0 * $cover}] [expr {100.0 * $min_cover}]]
    }
}
puts "check_abstract: cover [join $notes {, }] (limit [format %.2f [expr {100.0 * $min_cover}]]%)"

# ----------------------------------------------------------------------------
# Obstructions over pin shapes
# ----------------------------------------------------------------------------

set overlaps 0
foreach layer_name [dict keys $obs_rects] {
    if {![dict exists $pin_rects $layer_name]} {
        continue
    }
    set common [odb::andSet [rect_set [dict get $obs_rects $layer_name]] \
        [rect_set [dict get $pin_rects $layer_name]]]
    foreach rect [odb::getRectangles $common] {
        incr overlaps
        fault overlap [format "%s obstruction over a pin at %.3f %.3f %.3f %.3f" $layer_name \
            [to_um [$rect xMin]] [to_um [$rect yMin]] [to_um [$rect xMax]] [to_um [$rect yMax]]]
    }
}
puts "check_abstract: overlap $overlaps obstruction areas over a pin shape"

# ----------------------------------------------------------------------------
# Reserved M7 stripes
# ----------------------------------------------------------------------------

set m7_boxes 0
set stripe_faults 0
set boxes [$master getObstructions]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        set boxes [concat $boxes [$mpin getGeometry]]
    }
}
foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq "" || [$layer getName] ne "M7"} {
        continue
    }
    incr m7_boxes
    foreach stripe $stripes {
        lassign $stripe x1 y1 x2 y2
        if {[$box xMin] < [to_dbu $x2] && [$box xMax] > [to_dbu $x1]} {
            incr stripe_faults
            fault stripes [format "M7 box %.3f to %.3f over the stripe %.3f to %.3f" \
                [to_um [$box xMin]] [to_um [$box xMax]] $x1 $x2]
            break
        }
    }
}
puts "check_abstract: [llength $stripes] stripes, $m7_boxes M7 boxes, $stripe_faults over a stripe"
if {[llength $stripes] == 0} {
    fault stripes "no reserved stripes found"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

dict for {rule texts} $faults {
    puts "check_abstract: $rule [llength $texts] faults"
    foreach text [lrange $texts 0 4] {
        puts "  $text"
    }
}
if {[dict size $faults]} {
    puts "check_abstract: FAIL"
    exit 1
}
puts "check_abstract: PASS"
