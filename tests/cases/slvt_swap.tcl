# ============================================================================
# slvt_swap.tcl
# Final database copy with four cells in ten made SLVT
# ============================================================================

source [file join [file dirname [info script]] .. .. flow pnr_setup.tcl]

set source_odb [setting SWAP_SOURCE $out_dir/$top.final.odb]
set target_odb [setting SWAP_TARGET $out_dir/check/slvt_swap.odb]

load_checkpoint $source_odb
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_physical_only $name]} {
        continue
    }
    incr index
    if {$index % 10 >= 4} {
        continue
    }
    set slvt [$db findMaster [regsub {_ASAP7_75t_[RL]$} $name $SLVT_SUFFIX]]
    if {$slvt ne "NULL" && $slvt ne "" && [$inst swapMaster $slvt]} {
        incr swapped
    }
}
file mkdir [file dirname $target_odb]
write_db $target_odb
puts "slvt_swap: $swapped of $index cells made SLVT in $target_odb"
