# ============================================================================
# eq_netlists.tcl
# Equivalence of two gate netlists with eqcheck
# ============================================================================
#
# tclsh tools/eq_netlists.tcl PLATFORM_TCL EQ_DIR GOLDEN_NETLIST CANDIDATE_NETLIST THREADS WALL_S
#
# Takes the scan outputs off both netlists, writes the job into EQ_DIR, runs
# eqcheck there and exits with its code: only 0 is a pass.
#
# With EQ_RESET set to pairs of a reset port and its asserted value (for
# example "rst_n 0 hresetn 0"), both netlists start from that reset held for
# eight cycles instead of from any state (mode reset). The bad case of
# ECO 1 uses it, so that the difference is searched from reset.

lassign $argv platform_tcl eq_dir golden candidate threads wall_s
set top naknek_spm
if {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne ""} {
    set top $::env(DESIGN_TOP)
}

set scan_outputs {scan_out}
set constants    {scan_en 0 test_mode 0}
set clocks       {clk hclk}

proc fail {code message} {
    puts stderr "eq_netlists: $message"
    exit $code
}

foreach path [list $platform_tcl $golden $candidate] {
    if {![file exists $path]} {
        fail 5 "missing $path"
    }
}
source $platform_tcl

# eqcheck refuses a path through a symbolic link, and inputs in its working
# folder: work in the real folder, with the inputs one level below.
set golden    [file normalize $golden]
set candidate [file normalize $candidate]
file delete -force $eq_dir
file mkdir $eq_dir/golden $eq_dir/candidate
cd [exec realpath $eq_dir]

# ----------------------------------------------------------------------------
# Copies without the scan outputs
# ----------------------------------------------------------------------------

proc strip_scan_outputs {source target} {
    set channel [open $source r]
    set text [read $channel]
    close $channel
    foreach port $::scan_outputs {
        if {![regexp -indices "module\\s+$::top\\s*\\((\[^)\]*)\\)" $text -> header]} {
            fail 4 "no module $::top in $source"
        }
        lassign $header first last
        set ports [string range $text $first $last]
        regsub -all "\\m$port\\M\\s*,?\\s*" $ports "" ports
        regsub {,\s*$} $ports "" ports
        set text [string replace $text $first $last $ports]
        regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text {\1wire\2 PORT;} text
        regsub -all {PORT;} $text "$port;" text
    }
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

strip_scan_outputs $golden golden/$top.v
strip_scan_outputs $candidate candidate/$top.v

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

proc quoted {values} {
    return "\[[join [lmap value $values {format '%s' $value}] {, }]\]"
}

set job [open job.yaml w]
puts $job "input_paths: \['golden/$top.v', 'candidate/$top.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $SLOW_LIB_FILES]"
set resets {}
if {[info exists ::env(EQ_RESET)]} {
    set resets [string trim $::env(EQ_RESET)]
}
if {$resets eq ""} {
    puts $job "mode: replace"
} else {
    if {[llength $resets] % 2} {
        fail 5 "EQ_RESET needs pairs of a port and a value: $resets"
    }
    set held_resets {}
    foreach {port value} $resets {
        lappend held_resets "$port: $value"
    }
    puts $job "mode: reset"
    puts $job "reset: {[join $held_resets {, }]}"
    puts $job "reset_cycles: 8"
    # The bridge and mailbox payloads have no reset
    puts $job "unset_registers: chosen_after_reset"
}
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# Two clocks: glitches and crossings are left to the crossing check
puts $job "control_rule: off"
set held {}
foreach {port value} $constants {
    lappend held "$port: $value"
}
puts $job "constants: {[join $held {, }]}"
puts $job "clock_gates: as_enables"
puts $job "budget_wall_s: $wall_s"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eq.log'"
close $job

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set code [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$code == 0} {
    puts "eq_netlists: EQUIVALENT"
    exit 0
}
set status [lindex [dict get $options -errorcode] 0]
if {$status eq "CHILDSTATUS"} {
    set exit_code [lindex [dict get $options -errorcode] 2]
    puts "eq_netlists: eqcheck exit $exit_code (0 is the only pass)"
    exit [expr {$exit_code ? $exit_code : 1}]
}
fail 5 "eqcheck did not run: $message"
