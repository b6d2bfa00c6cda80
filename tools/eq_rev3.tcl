# ============================================================================
# eq_rev3.tcl
# Revision 3 against revision 2 with eqcheck
# ============================================================================
#
# tclsh tools/eq_rev3.tcl PLATFORM_TCL EQ_DIR THREADS WALL_S CONSTRAINT_V GOLDEN_RTL_DIR CANDIDATE_RTL_DIR
#
# Writes a word-level reference of each revision under the read-address
# constraint, writes the job into EQ_DIR, runs eqcheck there and exits with
# its code: only 0 is a pass.

lassign $argv platform_tcl eq_dir threads wall_s constraint golden_dir candidate_dir
set top naknek_spm_eq

set constants {scan_en 0 test_mode 0}
set clocks    {clk hclk}
set resets    {rst_n 0 hresetn 0}

proc fail {code message} {
    puts stderr "eq_rev3: $message"
    exit $code
}

foreach path [list $platform_tcl $constraint $golden_dir $candidate_dir] {
    if {![file exists $path]} {
        fail 5 "missing $path"
    }
}
source $platform_tcl

set constraint [file normalize $constraint]
set golden_files    [lsort [glob -directory [file normalize $golden_dir] *.v]]
set candidate_files [lsort [glob -directory [file normalize $candidate_dir] *.v]]

# eqcheck refuses a path through a symbolic link, and inputs in its working
# folder: work in the real folder, with the inputs one level below.
file delete -force $eq_dir
file mkdir $eq_dir/golden $eq_dir/candidate $eq_dir/libs
cd [exec realpath $eq_dir]

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------

proc write_reference {side files} {
    global top threads SLOW_LIB_FILES constraint
    set words [list ref --top $top -o $side/ref.v --findings $side/findings.txt --threads $threads]
    foreach lib $SLOW_LIB_FILES {
        lappend words --lib $lib
    }
    if {[catch {exec gatesyn {*}$words {*}$files $constraint >@ stdout 2>@ stderr} message]} {
        fail 4 "$side reference not written: $message"
    }

    set channel [open $side/findings.txt r]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            puts "eq_rev3: $side finding: $line"
        }
    }
    close $channel
}

write_reference golden $golden_files
write_reference candidate $candidate_files

# ----------------------------------------------------------------------------
# Gate-level copies
# ----------------------------------------------------------------------------

# eqcheck refuses word-level cells in the candidate (REJECTED, parameters on
# an instance), so Yosys maps both references to its own gate cells. The x
# constants of the RTL become 0 on both sides alike, so the check can pair
# registers with golden_x: free.
#
# The reference names its own nets and cells by number (_32408_), and the
# numbers differ between the revisions. They are made private before the
# mapping, so that every register is named after the RTL net that it drives
# and pairs by name. Kept public, they named 7,346 registers after a mapped
# cell's pin, and none of those found a partner.
set liberty_reads {}
foreach lib $SLOW_LIB_FILES {
    set plain [file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > libs/$plain
    } else {
        set plain [file tail $lib]
        file copy -force $lib libs/$plain
    }
    append liberty_reads "read_liberty -lib libs/$plain; "
}

foreach side {golden candidate} {
    set script "$liberty_reads read_verilog -icells $side/ref.v; hierarchy -top $top; rename -hide w:_*_ c:_*_; techmap; setundef -zero; opt_clean -purge; write_verilog -noattr -noexpr $side/gates.v"
    if {[catch {exec env TMPDIR=/tmp yosys -q -l $side/gates.log -p $script} message]} {
        fail 4 "$side gates not written: $message"
    }
}

# Revision 3 chooses its macro in a generate block, which adds a level to the
# instance name. The candidate's box takes revision 2's name, so that the
# boxes pair by name.
set channel [open candidate/gates.v r]
set text [read $channel]
close $channel
regsub -all {u_sram\.gen_macro\.u_macro} $text {u_sram.u_macro} text
set channel [open candidate/gates.v w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

proc quoted {values} {
    return "\[[join [lmap value $values {format '%s' $value}] {, }]\]"
}

proc held {pairs} {
    set items {}
    foreach {port value} $pairs {
        lappend items "$port: $value"
    }
    return "{[join $items {, }]}"
}

set job [open job.yaml w]
puts $job "input_paths:"
puts $job {  - ['golden/gates.v', 'golden/ref.v.boxes']}
puts $job {  - ['candidate/gates.v', 'candidate/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $SLOW_LIB_FILES]"
puts $job "mode: reset"
puts $job "reset: [held $resets]"
puts $job "reset_cycles: 8"
puts $job "golden_x: free"
# The bridge and mailbox payloads have no reset
puts $job "unset_registers: chosen_after_reset"
puts $job "fine_cells: both"
puts $job "clock: [quoted $clocks]"
# Two clocks: glitches and crossings are left to the crossing check
puts $job "control_rule: off"
puts $job "constants: [held $constants]"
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
    puts "eq_rev3: EQUIVALENT"
    exit 0
}
set status [lindex [dict get $options -errorcode] 0]
if {$status eq "CHILDSTATUS"} {
    set exit_code [lindex [dict get $options -errorcode] 2]
    puts "eq_rev3: eqcheck exit $exit_code (0 is the only pass)"
    exit [expr {$exit_code ? $exit_code : 1}]
}
fail 5 "eqcheck did not run: $message"
