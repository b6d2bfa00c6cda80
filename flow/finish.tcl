# ============================================================================
# finish.tcl
# Final DEF, netlist and merged GDS of the routed block
# ============================================================================

source [file join [file dirname [info script]] pnr_setup.tcl]

set final_stem $out_dir/$top.final
set layer_tech $PLATFORM_DIR/KLayout/asap7.lyt

load_checkpoint $out_dir/5_repair.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every cell legal, and the rows covered by cells, taps and fill
check_placement -verbose -report_file_name $report_dir/finish_check_placement.txt

set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
set covered 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set covered [expr {$covered + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
set unfilled [expr {$row_area - $covered}]
puts [format "finish: rows %.1f um2, cells and fill %.1f um2" $row_area $covered]
if {$unfilled > 0.01} {
    error [format "finish: %.2f um2 of the rows left unfilled" $unfilled]
}

check_antennas -report_file $report_dir/antenna_final.txt
slvt_cap_check

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The scan enable tree names each buffer and its output net alike, and a
# Verilog reader refuses a net and an instance of one name. Such nets get a
# suffix; only the name changes.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from their instances"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $final_stem.odb
write_def     $final_stem.def
write_verilog $final_stem.v

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------

# The SRAM has no layout in the kit, so it stays an empty cell that the
# sign-off decks read as a black box.
set merge_args [list --def $final_stem.def --tech $layer_tech --top $top --out $out_dir/$top.gds \
    --black-box $MACRO_NAME --lef $TECH_LEF --lef $MACRO_LEF]
foreach lef $SC_LEFS {
    lappend merge_args --lef $lef
}
foreach gds $GDS_FILES {
    lappend merge_args --gds $gds
}
puts [exec python3 $flow_dir/merge_gds.py {*}$merge_args 2>@1]
