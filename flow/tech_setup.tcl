# ============================================================================
# tech_setup.tcl
# Restricted ASAP7 views for this block's flow
# ============================================================================
#
# Run from the repository root as: tclsh flow/tech_setup.tcl OUT_DIR
# Nothing of the kit is copied. OUT_DIR receives platform.tcl, which names the
# kit's files in place, and the plain cell lists that the stages read.
# Project files are named from the repository root, where every stage runs,
# so that platform.tcl, and the content stamps over it, do not change with the
# checkout's location.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/tech_setup.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]

proc fail {message} {
    puts stderr "tech_setup: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Kit location
# ----------------------------------------------------------------------------

if {![info exists env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform_dir [file normalize $env(FLOW_HOME)/platforms/asap7]
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# R is the main flavour (taps, ties, fill, clock gates); L is free for timing
# everywhere; SL is loaded for late repair only, under the cap below.
set flavours      {R L SL}
set synth_flavours {R L}
set synth_barred_flavours {}
array set vt_tag  {R RVT L LVT SL SLVT}
set layer_rc_file  flow/layer_rc.tcl
set macro_name     fakeram_256x64

# A grade other than the base reads its own settings file (FLOW_SETTINGS),
# which may replace the values above
if {[info exists env(FLOW_SETTINGS)] && $env(FLOW_SETTINGS) ne ""} {
    if {![file readable $env(FLOW_SETTINGS)]} {
        fail "missing settings file $env(FLOW_SETTINGS)"
    }
    source $env(FLOW_SETTINGS)
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set sc_lefs {}
foreach flavour $flavours {
    lappend sc_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set gds_files {}
foreach flavour $flavours {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

set macro_lef  $lef_dir/$macro_name.lef
set macro_lib  $lib_dir/$macro_name.lib

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# Same releases as the kit's own corner lists, so that the flow and sign-off
# time the same tables.
proc corner_libs {corner flavour_list} {
    global lib_dir vt_tag
    set files {}
    foreach flavour $flavour_list {
        set vt $vt_tag($flavour)
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# The SRAM has a typical view only. It goes last in every list, because the
# first Liberty read sets the time unit (ps here, ns in the SRAM view).
set slow_libs    [concat [corner_libs SS $flavours] [list $macro_lib]]
set typical_libs [concat [corner_libs TT $flavours] [list $macro_lib]]
set fast_libs    [concat [corner_libs FF $flavours] [list $macro_lib]]
set synth_libs   [concat [corner_libs SS $synth_flavours] [list $macro_lib]]

foreach path [lsort -unique [concat [list $tech_lef $macro_lef] $sc_lefs $gds_files \
        $slow_libs $typical_libs $fast_libs \
        $platform_dir/setRC.tcl $platform_dir/rcx_patterns.rules \
        $platform_dir/openRoad/make_tracks.tcl]] {
    if {![file readable $path]} {
        fail "missing kit file $path"
    }
}

# ----------------------------------------------------------------------------
# Cells of the kit
# ----------------------------------------------------------------------------

proc lef_macros {path} {
    set names {}
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    return $names
}

set kit_cells {}
foreach path $sc_lefs {
    set kit_cells [concat $kit_cells [lef_macros $path]]
}
set kit_cells [lsort -unique $kit_cells]

proc cells_matching {patterns} {
    global kit_cells
    set found {}
    foreach cell $kit_cells {
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

proc require_cells {names} {
    global kit_cells
    foreach name $names {
        if {[lsearch -exact $kit_cells $name] < 0} {
            fail "cell $name is not in the kit's LEF"
        }
    }
    return $names
}

proc in_flavours {bases flavour_list} {
    set names {}
    foreach base $bases {
        foreach flavour $flavour_list {
            lappend names ${base}_ASAP7_75t_$flavour
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Special cells
# ----------------------------------------------------------------------------

set site        asap7sc7p5t
set tap_cell    [require_cells TAPCELL_ASAP7_75t_R]
set tie_hi      [require_cells TIEHIx1_ASAP7_75t_R]
set tie_lo      [require_cells TIELOx1_ASAP7_75t_R]
set icg_cell    [require_cells ICGx1_ASAP7_75t_R]
set lockup_cell [require_cells DLLx1_ASAP7_75t_R]

set fill_cells [require_cells [in_flavours \
    {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} R]]

# Clock tree in LVT: 40 ps less insertion than RVT at SS, and LVT is not capped.
set cts_buffers     [require_cells [in_flavours {BUFx4 BUFx6f BUFx8 BUFx12f} L]]
set cts_root_buffer [require_cells BUFx16f_ASAP7_75t_L]

# The HB delay cells fall under the kit's *xp* bar, so they are named here
# and kept out of the don't-use list; synthesis still bars them.
set hold_cells [require_cells [concat \
    [in_flavours {HB1xp67 HB2xp67 HB3xp67 HB4xp67} R] \
    [in_flavours {BUFx2} R]]]

# Plain flop to scan flop, same flavour and drive. Both sides have only QN,
# so a swap keeps the stored polarity and needs no inverter.
set scan_map {}
foreach flavour $flavours {
    foreach {plain scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
                          DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3} {
        lappend scan_map [require_cells ${plain}_ASAP7_75t_$flavour] \
                         [require_cells ${scan}_ASAP7_75t_$flavour]
    }
}

# ----------------------------------------------------------------------------
# Don't-use lists
# ----------------------------------------------------------------------------

# Kit's bar on the smallest drives (routing congestion), scan flops (placed
# only by the scan swap), DFFHQx4 (Q output, no scan twin), latches (only the
# lockup latch, placed by script), spare ICG sizes and the barred flops.
set barred [cells_matching {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    SDF*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*
}]
set dont_use {}
foreach cell $barred {
    if {$cell in $hold_cells || $cell in $fill_cells || $cell eq $icg_cell} {
        continue
    }
    lappend dont_use $cell
}

set slvt_cells [cells_matching {*_ASAP7_75t_SL}]
set physical_cells [cells_matching {TAPCELL* FILLER* DECAP*}]

# Synthesis reads R and L only, and maps without delay cells. A flavour
# that a grade bars from synthesis keeps only the special cells above.
set synth_barred {}
foreach flavour $synth_barred_flavours {
    foreach cell [cells_matching [list *_ASAP7_75t_$flavour]] {
        if {$cell ni [list $tap_cell $tie_hi $tie_lo $icg_cell $lockup_cell]} {
            lappend synth_barred $cell
        }
    }
}
set synth_dont_use {}
foreach cell [lsort -unique [concat $dont_use $hold_cells [cells_matching {HB*}] $synth_barred]] {
    if {[string match *_SL $cell] || $cell eq "BUFx2_ASAP7_75t_R" || $cell in $physical_cells} {
        continue
    }
    lappend synth_dont_use $cell
}

# ----------------------------------------------------------------------------
# Routing restrictions
# ----------------------------------------------------------------------------

# M7 is vertical, pitch 64 nm, first track 16 nm from the die origin (the
# kit's make_tracks). The tile mesh takes 8 of every 24 tracks as one stripe.
set m7_pitch        0.064
set m7_offset       0.016
set m7_width        0.032
set mesh_group      24
set mesh_tracks     8
set mesh_first      8

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir $out_dir

proc write_list {path names} {
    set channel [open $path w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

write_list $out_dir/dont_use.txt       [lsort $dont_use]
write_list $out_dir/synth_dont_use.txt $synth_dont_use
write_list $out_dir/slvt.txt           [lsort $slvt_cells]
write_list $out_dir/cts.txt            [concat $cts_buffers [list $cts_root_buffer]]
write_list $out_dir/hold.txt           $hold_cells
write_list $out_dir/tie.txt            [list "$tie_hi H" "$tie_lo L"]
write_list $out_dir/fill.txt           $fill_cells
set scan_lines {}
foreach {plain scan} $scan_map {
    lappend scan_lines "$plain $scan"
}
write_list $out_dir/scan_map.txt $scan_lines

proc tcl_list {values} {
    set text "\[list \\\n"
    foreach value $values {
        append text "    [list $value] \\\n"
    }
    append text "\]"
    return $text
}

set channel [open $out_dir/platform.tcl w]
puts $channel "# ============================================================================
# platform.tcl
# Generated ASAP7 set-up, sourced by every flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

set PLATFORM_DIR      [list $platform_dir]
set TECH_LEF          [list $tech_lef]
set SC_LEFS           [tcl_list $sc_lefs]
set GDS_FILES         [tcl_list $gds_files]
set TRACKS_TCL        [list $platform_dir/openRoad/make_tracks.tcl]
set RCX_RULES         [list $platform_dir/rcx_patterns.rules]
set KIT_RC_TCL        [list $platform_dir/setRC.tcl]
set LAYER_RC_TCL      $layer_rc_file

set MACRO_NAME        [list $macro_name]
set MACRO_LEF         [list $macro_lef]
set MACRO_LIB         [list $macro_lib]

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# The SRAM view is typical only and is last in each list.
set VT_FLAVOURS       [list $flavours]
set SYNTH_VT_FLAVOURS [list $synth_flavours]
set SLOW_CORNER       SS
set TYPICAL_CORNER    TT
set FAST_CORNER       FF
set SLOW_LIB_FILES    [tcl_list $slow_libs]
set TYPICAL_LIB_FILES [tcl_list $typical_libs]
set FAST_LIB_FILES    [tcl_list $fast_libs]
set SYNTH_LIB_FILES   [tcl_list $synth_libs]

# ----------------------------------------------------------------------------
# Rows, taps, ties and fill
# ----------------------------------------------------------------------------

set SITE              $site
set TAP_CELL          $tap_cell
set TAP_DISTANCE      25
set TIE_HI_CELL       $tie_hi
set TIE_HI_PIN        H
set TIE_LO_CELL       $tie_lo
set TIE_LO_PIN        L
set FILL_CELLS        [tcl_list $fill_cells]

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

set DONT_USE_CELLS    [tcl_list [lsort $dont_use]]
set SYNTH_DONT_USE    [tcl_list $synth_dont_use]
set SLVT_CELLS        [tcl_list [lsort $slvt_cells]]
set CTS_BUFFERS       [tcl_list $cts_buffers]
set CTS_ROOT_BUFFER   $cts_root_buffer
set HOLD_CELLS        [tcl_list $hold_cells]

# ----------------------------------------------------------------------------
# Scan and clock gating
# ----------------------------------------------------------------------------

# Plain flop and its scan twin, as pairs. SDFH and SDFL have QN only, like
# the DFFHQN and DFFLQN they replace. Scan pins are SI and SE.
set SCAN_FLOP_MAP     [tcl_list $scan_map]
set SCAN_IN_PIN       SI
set SCAN_ENABLE_PIN   SE
set LOCKUP_LATCH_CELL $lockup_cell
set LOCKUP_LATCH_PINS {D CLK Q}

# Gates inferred by synthesis leave SE tied low; the scan step ties SE of
# every gate to test_mode, as the RTL's own clock gate wrapper does.
set ICG_CELL          $icg_cell
set ICG_PINS          {CLK ENA SE GCLK}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 keeps the cell pins, so signal routing starts on M2.
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set POWER_ONLY_LAYERS {M8 M9}

# M7 tracks reserved for the tile mesh: in each group of $mesh_group tracks,
# counted from the first M7 track inside the core, tracks $mesh_first to
# [expr {$mesh_first + $mesh_tracks - 1}] are blocked. Each stripe covers its
# tracks' wires exactly, so the free neighbours keep their full spacing.
set M7_TRACK_PITCH        $m7_pitch
set M7_TRACK_OFFSET       $m7_offset
set M7_WIRE_WIDTH         $m7_width
set MESH_M7_GROUP_TRACKS  $mesh_group
set MESH_M7_STRIPE_TRACKS $mesh_tracks
set MESH_M7_FIRST_TRACK   $mesh_first
set MESH_M7_STRIPE_PITCH  [format %.3f [expr {$mesh_group * $m7_pitch}]]
set MESH_M7_STRIPE_WIDTH  [format %.3f [expr {($mesh_tracks - 1) * $m7_pitch + $m7_width}]]
set MESH_M7_STRIPE_OFFSET [format %.3f [expr {$mesh_first * $m7_pitch - $m7_width / 2.0}]]

# Stripes as {x1 y1 x2 y2} in microns over the core's x range, from y_low to
# y_high, snapped to the M7 track grid.
proc mesh_m7_stripes {core_llx core_urx y_low y_high} {
    set pitch  \$::M7_TRACK_PITCH
    set offset \$::M7_TRACK_OFFSET
    set half   \[expr {\$::M7_WIRE_WIDTH / 2.0}\]
    set first  \[expr {int(ceil((\$core_llx - \$offset - \$half) / \$pitch - 1e-9))}\]
    set last   \[expr {int(floor((\$core_urx - \$offset - \$half) / \$pitch + 1e-9))}\]
    set stripes {}
    for {set track \[expr {\$first + \$::MESH_M7_FIRST_TRACK}\]} \\
        {\$track + \$::MESH_M7_STRIPE_TRACKS - 1 <= \$last} \\
        {incr track \$::MESH_M7_GROUP_TRACKS} {
        set x1 \[expr {\$offset + \$track * \$pitch - \$half}\]
        set x2 \[expr {\$offset + (\$track + \$::MESH_M7_STRIPE_TRACKS - 1) * \$pitch + \$half}\]
        lappend stripes \[list \[format %.4f \$x1\] \$y_low \[format %.4f \$x2\] \$y_high\]
    }
    return \$stripes
}

# ----------------------------------------------------------------------------
# Threshold voltage cap
# ----------------------------------------------------------------------------

# Synthesis never sees SLVT. Placement and the first tree repair bar it with
# set_dont_use \$SLVT_CELLS; only the late repairs may free it, and each stage
# that did must call slvt_cap_check before it writes its database. The share
# counts SLVT instances over all standard-cell instances, with taps, fill and
# decaps left out, so fill added later does not dilute it.
set SLVT_MAX_SHARE    0.35
set SLVT_SUFFIX       _ASAP7_75t_SL
set PHYSICAL_ONLY_CELLS \[list TAPCELL* FILLER* DECAP*\]

proc slvt_share {} {
    set total 0
    set slvt  0
    foreach inst \[\[ord::get_db_block\] getInsts\] {
        set master \[\$inst getMaster\]
        if {\[\$master isBlock\]} continue
        set name \[\$master getName\]
        set physical 0
        foreach pattern \$::PHYSICAL_ONLY_CELLS {
            if {\[string match \$pattern \$name\]} { set physical 1; break }
        }
        if {\$physical} continue
        incr total
        if {\[string match *\$::SLVT_SUFFIX \$name\]} { incr slvt }
    }
    return \[list \$slvt \$total\]
}

proc slvt_cap_check {} {
    lassign \[slvt_share\] slvt total
    set share \[expr {\$total ? double(\$slvt) / \$total : 0.0}\]
    puts \[format {SLVT share %.4f (%d of %d cells), cap %.2f} \$share \$slvt \$total \$::SLVT_MAX_SHARE\]
    if {\$share > \$::SLVT_MAX_SHARE} {
        error \"SLVT share over the cap\"
    }
    return \$share
}"
close $channel

puts "tech_setup: wrote $out_dir ([llength $dont_use] barred, [llength $slvt_cells] SLVT, [llength $kit_cells] cells in the kit)"
