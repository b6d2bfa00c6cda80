# ============================================================================
# delta_synth.tcl
# Synthesis of an ECO's delta logic with gatesyn
# ============================================================================
#
# gatesyn tools/delta_synth.tcl PLATFORM_TCL SDC OUT_DIR THREADS TOP RTL_FILES..

lassign $argv platform_tcl sdc_file out_dir threads top
set rtl_files [lrange $argv 5 end]

source $platform_tcl
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries and wires
# ----------------------------------------------------------------------------

foreach lib $SYNTH_LIB_FILES {
    read_liberty $lib
}
read_lef $TECH_LEF
foreach lef $SC_LEFS {
    read_lef $lef
}

set_dont_use $SYNTH_DONT_USE
flow_source $LAYER_RC_TCL

set_tie_cells -high [list $TIE_HI_CELL $TIE_HI_PIN] -low [list $TIE_LO_CELL $TIE_LO_PIN]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# As in the block's own synthesis: names and polarity kept, no register
# merged, and no clock gate, since the delta's flops join existing leaves
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
read_sdc $sdc_file

synthesize
write_netlist $out_dir/$top.v

report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area      > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
