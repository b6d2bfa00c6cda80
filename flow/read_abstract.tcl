# ============================================================================
# read_abstract.tcl
# LEF abstract read back beside the technology LEF alone
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set view_dir     [setting VIEW_DIR  $root_dir/build/views]
set abstract_lef [setting CHECK_LEF $view_dir/$top.lef]
set final_def    $out_dir/$top.final.def

proc stop {message} {
    puts "read_abstract: $message"
    puts "read_abstract: FAIL"
    exit 1
}

foreach path [list $abstract_lef $final_def] {
    if {![file exists $path]} {
        stop "missing $path"
    }
}

# ----------------------------------------------------------------------------
# Ports of the routed block
# ----------------------------------------------------------------------------

# The PINS section of the routed DEF lists every port, the supply pair
# included, and gives the reference without loading the database.
set ports {}
set handle [open $final_def r]
set in_pins 0
while {[gets $handle line] >= 0} {
    if {[regexp {^PINS\s+\d+} $line]} {
        set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins && [regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} {
        lappend ports $name
    }
}
close $handle
if {[llength $ports] == 0} {
    stop "no PINS section in $final_def"
}

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

read_lef $TECH_LEF

with_output_to_variable read_log {
    set read_failed [catch {read_lef $abstract_lef} read_message]
}
set complaints {}
foreach line [split $read_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend complaints $line
    }
}
if {$read_failed} {
    lappend complaints $read_message
}

set master [[ord::get_db] findMaster $top]
set pins {}
if {$master ne "NULL" && $master ne ""} {
    foreach mterm [$master getMTerms] {
        lappend pins [$mterm getName]
    }
}
set missing {}
foreach name $ports {
    if {$name ni $pins} {
        lappend missing $name
    }
}

puts "read_abstract: [llength $complaints] warnings or errors while reading $abstract_lef"
foreach line [lrange $complaints 0 4] {
    puts "  $line"
}
if {$master eq "NULL" || $master eq ""} {
    stop "no macro $top after reading $abstract_lef"
}
puts "read_abstract: macro $top [$master getType], [llength $pins] PINs, [llength $ports] ports in the routed DEF"
foreach name [lrange $missing 0 4] {
    puts "  no PIN $name"
}
if {[llength $complaints] || [llength $pins] != [llength $ports] || [llength $missing]
    || [$master getType] ne "BLOCK"} {
    puts "read_abstract: FAIL"
    exit 1
}
puts "read_abstract: PASS"
