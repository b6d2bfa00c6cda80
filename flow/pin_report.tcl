# ============================================================================
# pin_report.tcl
# Pin edges, layers and windows of the routed block
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set report_file [setting PIN_REPORT $root_dir/build/views/reports/pins.txt]
set final_odb   $out_dir/$top.final.odb

read_physical_views
read_db $final_odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Pins by port
# ----------------------------------------------------------------------------

# One row for each port, bus bits together: edge, layers, the window of pin
# centres along the edge, and the pin size. A pin away from every edge is
# reported as inside, which the tile cannot reach.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name "" port
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$box yMin] <= [$die yMin]} {
                set edge south
                set position $x
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set position $x
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
                set position $y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set position $y
            } else {
                set edge inside
                set position $x
            }
            dict lappend ports $port [list $name [$bterm getIoType] $edge $layer $position \
                [to_um [$box dx]] [to_um [$box dy]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [format "%-18s %-6s %4s %-6s %-8s %9s %9s %11s" \
    port dir bits edge layers from_um to_um pin_um]
set inside 0
foreach port [lsort [dict keys $ports]] {
    set rows [dict get $ports $port]
    set bits [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]
    set direction [string tolower [lindex $rows 0 1]]
    set edges  [lsort -unique [lmap row $rows {lindex $row 2}]]
    set layers [lsort -unique [lmap row $rows {lindex $row 3}]]
    set positions [lsort -real [lmap row $rows {lindex $row 4}]]
    set sizes [lsort -unique [lmap row $rows {format "%.3fx%.3f" [lindex $row 5] [lindex $row 6]}]]
    if {"inside" in $edges} {
        incr inside
    }
    puts $handle [format "%-18s %-6s %4d %-6s %-8s %9.3f %9.3f %11s" \
        $port $direction $bits [join $edges ,] [join $layers ,] \
        [lindex $positions 0] [lindex $positions end] [join $sizes ,]]
}
close $handle
puts "pin_report: [dict size $ports] ports, $inside with a pin inside the die, $report_file"
if {$inside} {
    exit 1
}
