# ============================================================================
# check_abstract.tcl
# Reserved M7 tracks left open in the LEF abstract
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set abstract_lef [setting CHECK_LEF $root_dir/build/views/naknek_spm.lef]
set final_odb    $out_dir/naknek_spm.final.odb

foreach path [list $abstract_lef $final_odb] {
    if {![file exists $path]} {
        error "check_abstract: missing $path"
    }
}

read_physical_views
read_db $final_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die  [$block getDieArea]
set stripes [mesh_m7_stripes [to_um [$core xMin]] [to_um [$core xMax]] \
    [to_um [$die yMin]] [to_um [$die yMax]]]

read_lef $abstract_lef
set master [[ord::get_db] findMaster naknek_spm]
if {$master eq "NULL" || $master eq ""} {
    error "check_abstract: no macro naknek_spm in $abstract_lef"
}

# Any obstruction or pin shape on M7 over a reserved stripe
set faults {}
set m7_boxes 0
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
            lappend faults [format "M7 box %.3f to %.3f over the stripe %.3f to %.3f" \
                [to_um [$box xMin]] [to_um [$box xMax]] $x1 $x2]
            break
        }
    }
}
puts "check_abstract: [llength $stripes] stripes, $m7_boxes M7 boxes, [llength $faults] over a stripe"
foreach fault [lrange $faults 0 4] {
    puts "  $fault"
}
if {[llength $stripes] == 0 || [llength $faults]} {
    puts "check_abstract: FAIL"
    exit 1
}
puts "check_abstract: PASS"
