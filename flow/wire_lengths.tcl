# ============================================================================
# wire_lengths.tcl
# Routed length per layer and vias per cut layer of each net
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set routed_odb  [setting LENGTHS_ODB $out_dir/5_route.odb]
set lengths_out [setting LENGTHS_OUT $report_dir/wire_lengths.tsv]

read_physical_views
read_db $routed_odb

set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend layers [$layer getName]
    }
}

set handle [open $lengths_out w]
puts $handle "net\t[join $layers \t]"
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    array unset amount
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                continue
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                    set name [$layer getName]
                    set amount($name) [expr {[info exists amount($name)] ? $amount($name) + 1 : 1}]
                }
            }
            continue
        }
        set name [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        set amount($name) [expr {[info exists amount($name)] ? $amount($name) + $length : $length}]
    }
    set row [list [$net getName]]
    foreach layer $layers {
        if {![info exists amount($layer)]} {
            lappend row 0
        } elseif {[string match V* $layer]} {
            lappend row $amount($layer)
        } else {
            lappend row [format %.4f [to_um $amount($layer)]]
        }
    }
    puts $handle [join $row \t]
}
close $handle
puts "wire_lengths: wrote $lengths_out"
