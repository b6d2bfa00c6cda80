# ============================================================================
# eq.tcl
# Equivalence of a netlist against the RTL with eqcheck
# ============================================================================
#
# tclsh tools/eq.tcl PLATFORM_TCL EQ_DIR NETLIST HINTS_DIR THREADS WALL_S NUM_TAGS|- RTL_FILES..
#
# Writes the RTL reference (gatesyn ref) and the job file into EQ_DIR, runs
# eqcheck there and exits with its code: only 0 is a pass.

lassign $argv platform_tcl eq_dir netlist hints_dir threads wall_s num_tags
set rtl_files [lmap path [lrange $argv 7 end] {file normalize $path}]
set netlist   [file normalize $netlist]
set hints_dir [file normalize $hints_dir]
set top naknek_spm
if {[info exists ::env(DESIGN_TOP)] && $::env(DESIGN_TOP) ne ""} {
    set top $::env(DESIGN_TOP)
}

# Ports that scan insertion adds or rewires, taken off both sides
set scan_outputs {scan_out}
set constants    {scan_en 0 test_mode 0}
set clocks       {clk hclk}

proc fail {code message} {
    puts stderr "eq: $message"
    exit $code
}

foreach path [concat [list $platform_tcl $netlist $hints_dir/hints.lec] $rtl_files] {
    if {![file exists $path]} {
        fail 5 "missing $path"
    }
}
source $platform_tcl

# eqcheck refuses a path through a symbolic link, and inputs in its working
# folder: work in the real folder, with the inputs one level below.
file delete -force $eq_dir
file mkdir $eq_dir/ref $eq_dir/net
cd [exec realpath $eq_dir]

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

set ref_words [list ref --top $top -o ref/ref.v --findings ref/findings.txt --threads $threads]
foreach lib $SLOW_LIB_FILES {
    lappend ref_words --lib $lib
}
foreach port $scan_outputs {
    lappend ref_words --remove-port $port
}
if {$num_tags ne "-"} {
    lappend ref_words -G NUM_TAGS=$num_tags
}
if {[catch {exec gatesyn {*}$ref_words {*}$rtl_files >@ stdout 2>@ stderr} message]} {
    fail 4 "reference not written: $message"
}

# x, undriven and case pragmas in the RTL need golden_x: dont_care
set golden_x free
set channel [open ref/findings.txt r]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "eq: reference finding: $line"
        set golden_x dont_care
    }
}
close $channel

# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# ----------------------------------------------------------------------------

set channel [open $netlist r]
set text [read $channel]
close $channel

foreach port $scan_outputs {
    if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)" $text -> header]} {
        fail 4 "no module $top in $netlist"
    }
    lassign $header first last
    set ports [string range $text $first $last]
    regsub -all "\\m$port\\M\\s*,?\\s*" $ports "" ports
    regsub {,\s*$} $ports "" ports
    set text [string replace $text $first $last $ports]
    regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text {\1wire\2 PORT;} text
    regsub -all {PORT;} $text "$port;" text
}

set channel [open net/$top.v w]
puts -nonewline $channel $text
close $channel
file copy $hints_dir net/hints

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

proc quoted {values} {
    return "\[[join [lmap value $values {format '%s' $value}] {, }]\]"
}

set job [open job.yaml w]
puts $job "input_paths:"
puts $job {  - ['ref/ref.v', 'ref/ref.v.boxes']}
puts $job "  - \['net/$top.v', 'ref/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $SLOW_LIB_FILES]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# Two clocks: glitches and crossings are left to the crossing check
puts $job "control_rule: off"
set held {}
foreach {port value} $constants {
    lappend held "$port: $value"
}
puts $job "constants: {[join $held {, }]}"
puts $job {hints: ['net/hints']}

# Keys that the hints ask for, such as clock_gates: as_enables
set channel [open net/hints/hints.lec r]
while {[gets $channel line] >= 0} {
    if {[regexp {^# the job needs (\S+): (\S+)} $line -> key value]} {
        puts $job "$key: $value"
    }
}
close $channel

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
    puts "eq: EQUIVALENT"
    exit 0
}
set status [lindex [dict get $options -errorcode] 0]
if {$status eq "CHILDSTATUS"} {
    set exit_code [lindex [dict get $options -errorcode] 2]
    puts "eq: eqcheck exit $exit_code (0 is the only pass)"
    exit [expr {$exit_code ? $exit_code : 1}]
}
fail 5 "eqcheck did not run: $message"
