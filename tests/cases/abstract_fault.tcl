# ============================================================================
# abstract_fault.tcl
# Copy of the LEF abstract with one fault
# ============================================================================

# Usage: tclsh abstract_fault.tcl FAULT SOURCE_LEF TARGET_LEF
lassign $argv fault source_lef target_lef
if {$target_lef eq ""} {
    puts stderr "usage: abstract_fault.tcl FAULT SOURCE_LEF TARGET_LEF"
    exit 2
}

set handle [open $source_lef r]
set lines [split [read -nonewline $handle] \n]
close $handle

proc find_line {lines pattern {start 0}} {
    set index [lsearch -start $start -regexp $lines $pattern]
    if {$index < 0} {
        puts stderr "abstract_fault: no line matches $pattern"
        exit 2
    }
    return $index
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

switch -- $fault {
    missing_pin {
        set first [find_line $lines {^\s*PIN core0_req_addr\[3\]$}]
        set last  [find_line $lines {^\s*END core0_req_addr\[3\]$} $first]
        set lines [lreplace $lines $first $last]
    }
    moved_pin {
        set index [find_line $lines {^\s*RECT } [find_line $lines {^\s*PIN core1_req_addr\[0\]$}]]
        lassign [regexp -inline -all {[0-9.]+} [lindex $lines $index]] x1 y1 x2 y2
        set moved [format "        RECT %.3f %s %.3f %s ;" [expr {$x1 + 0.048}] $y1 [expr {$x2 + 0.048}] $y2]
        lset lines $index $moved
    }
    supply_layer {
        set index [find_line $lines {LAYER M9} [find_line $lines {^\s*PIN VSS$}]]
        lset lines $index "      LAYER M8 ;"
    }
    obs_over_pin {
        set rect  [lindex $lines [find_line $lines {^\s*RECT } [find_line $lines {^\s*PIN clk$}]]]
        set index [find_line $lines {^\s*LAYER M5 DESIGNRULEWIDTH}]
        set lines [linsert $lines [expr {$index + 1}] $rect]
    }
    no_m1_obs {
        set first [find_line $lines {^\s*LAYER M1 DESIGNRULEWIDTH}]
        set next  [find_line $lines {^\s*LAYER M2 DESIGNRULEWIDTH} $first]
        set lines [lreplace $lines $first [expr {$next - 1}]]
    }
    oversize {
        set padding [string repeat "# padding of the abstract past its size limit\n" 25000]
        set lines [linsert $lines 0 [string trimright $padding]]
    }
    bad_layer {
        set index [find_line $lines {LAYER M5} [find_line $lines {^\s*PIN clk$}]]
        lset lines $index "      LAYER M55 ;"
    }
    default {
        puts stderr "abstract_fault: unknown fault $fault"
        exit 2
    }
}

file mkdir [file dirname $target_lef]
set handle [open $target_lef w]
puts $handle [join $lines \n]
close $handle
puts "abstract_fault: $fault written to $target_lef"
