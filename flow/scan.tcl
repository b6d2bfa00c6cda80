# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

set scan_chain_count   8
set scan_leaf_fanout   32
set scan_leaf_buffer   BUFx4_ASAP7_75t_R
set scan_chain_buffer  BUFx8_ASAP7_75t_R
set scan_root_buffer   BUFx12f_ASAP7_75t_R
set scan_out_buffer    BUFx2_ASAP7_75t_R
set scan_shift_clock   clk
set scan_side_clock    hclk

array set scan_twin $SCAN_FLOP_MAP

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "no LEF master $name"
    }
    return $master
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc new_net {name} {
    set block [ord::get_db_block]
    set base $name
    set count 0
    while {[$block findNet $name] ne "NULL" && [$block findNet $name] ne ""} {
        set name ${base}_[incr count]
    }
    return [odb::dbNet_create $block $name]
}

proc new_inst {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [master_of $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_scan_master {name} {
    foreach {plain twin} $::SCAN_FLOP_MAP {
        if {$name eq $twin} {
            return 1
        }
    }
    return 0
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_master [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Follows a clock pin back through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL" || $next eq ""} {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set iterm $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    set plain_left {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![info exists ::scan_twin($master_name)]} {
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                && ![is_scan_master $master_name]
                && ![string match DLL* $master_name] && ![string match DHL* $master_name]
                && ![string match ICG* $master_name]} {
                lappend plain_left "[$inst getName] $master_name"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [master_of $::scan_twin($master_name)] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL" && $net ne ""} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm $::SCAN_ENABLE_PIN] connect $scan_enable
        incr swapped
    }
    puts [format "scan: %d flops swapped, %d sequential cells left plain" $swapped [llength $plain_left]]
    foreach entry [lrange $plain_left 0 19] {
        puts "scan: plain $entry"
    }
    scan_tie_gate_enables
    return $swapped
}

# Gates inferred by synthesis have SE tied low. They go to scan_en, not
# test_mode: in capture they must keep the enables that the RTL gives their
# registers. Placement repair buffers the port's net for them.
proc scan_tie_gate_enables {} {
    set scan_enable [port_net scan_en]
    set tied 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm SE]
        set net [$iterm getNet]
        set constant 0
        if {$net eq "NULL" || $net eq ""} {
            set constant 1
        } else {
            set driver [net_driver $net]
            if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {$constant} {
            connect_pin $inst SE $scan_enable
            incr tied
        }
    }
    puts "scan: $tied clock gate test enables tied to scan_en"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops whose data comes from the other clock or from a reset pin within a
# few gates: first stages of synchronizers, or mailbox payload captures.
proc crossing_receivers {domain_of} {
    upvar $domain_of domain
    set receivers {}
    foreach inst [array names domain] {
        set own $domain($inst)
        set frontier [list [[$inst findITerm D] getNet]]
        set seen {}
        set hit 0
        for {set level 0} {$level < 4 && !$hit && [llength $frontier]} {incr level} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || $net eq "" || [lsearch -exact $seen $net] >= 0} {
                    continue
                }
                lappend seen $net
                foreach bterm [$net getBTerms] {
                    if {[$bterm getName] in {rst_n hresetn}} {
                        set hit 1
                    }
                }
                set driver [net_driver $net]
                if {$driver eq ""} {
                    continue
                }
                set source [$driver getInst]
                if {[info exists domain($source)]} {
                    if {$domain($source) ne $own} {
                        set hit 1
                    }
                    continue
                }
                if {[[$source getMaster] isSequential]} {
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
            set frontier $next
        }
        if {$hit || [string match *stage1* [$inst getName]]} {
            lappend receivers $inst
        }
    }
    return $receivers
}

# Serpentine over bands of rows: down the west half of the group, up the east
proc snake_order {insts} {
    if {[llength $insts] < 2} {
        return $insts
    }
    set band [to_dbu 5.4]
    set points {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        lappend points [list $inst $x $y]
    }
    set by_x [lsort -integer -index 1 $points]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach side {west east} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
        set bands [dict create]
        foreach point $part {
            dict lappend bands [expr {[lindex $point 2] / $band}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$side eq "west"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            foreach point $row {
                lappend order [lindex $point 0]
            }
        }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan_stitch {chain_file} {
    set block [ord::get_db_block]
    set count $::scan_chain_count

    set main {}
    set side {}
    set falling {}
    foreach inst [scan_flops] {
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq $::scan_side_clock} {
            set domain($inst) $root
            lappend side $inst
        } else {
            if {$root ne $::scan_shift_clock} {
                puts "scan: [$inst getName] clock root '$root', taken as $::scan_shift_clock"
            }
            set domain($inst) $::scan_shift_clock
            lappend main $inst
        }
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        }
    }
    set total [expr {[llength $main] + [llength $side]}]
    if {$total < $count} {
        error "scan: only $total scan flops"
    }
    set receivers [crossing_receivers domain]
    puts [format "scan: %d flops on %s, %d on %s, %d crossing receivers" \
        [llength $main] $::scan_shift_clock [llength $side] $::scan_side_clock [llength $receivers]]

    # Strips of equal flop count from west to east. The side clock's segment
    # joins the chain of the strip that holds its centre.
    set lengths {}
    for {set i 0} {$i < $count} {incr i} {
        lappend lengths [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    }
    set points {}
    foreach inst $main {
        lappend points [list $inst [lindex [inst_center $inst] 0]]
    }
    set by_x [lsort -integer -index 1 $points]
    set side_chain -1
    if {[llength $side]} {
        set side_x 0
        foreach inst $side {
            incr side_x [lindex [inst_center $inst] 0]
        }
        set side_x [expr {$side_x / [llength $side]}]
        set west 0
        foreach point $by_x {
            if {[lindex $point 1] >= $side_x} {
                break
            }
            incr west
        }
        set side_chain [expr {min($count - 1, ($west + [llength $side] / 2) * $count / $total)}]
        if {[llength $side] > [lindex $lengths $side_chain]} {
            error "scan: side clock segment longer than a chain"
        }
    }

    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set take [lindex $lengths $i]
        if {$i == $side_chain} {
            set take [expr {$take - [llength $side]}]
        }
        set strip {}
        foreach point [lrange $by_x $start [expr {$start + $take - 1}]] {
            lappend strip [lindex $point 0]
        }
        incr start $take
        set order [snake_order $strip]
        if {$i == $side_chain} {
            set order [concat [snake_order $side] [list lockup] $order]
        }

        # Falling-edge flops last, and no chain ends on a receiver
        set rising {}
        set late {}
        foreach element $order {
            if {$element ne "lockup" && [lsearch -exact $falling $element] >= 0} {
                lappend late $element
            } else {
                lappend rising $element
            }
        }
        set order [concat $rising $late]
        set last [expr {[llength $order] - 1}]
        if {[lsearch -exact $receivers [lindex $order end]] >= 0} {
            for {set j [expr {$last - 1}]} {$j >= 0} {incr j -1} {
                set candidate [lindex $order $j]
                if {$candidate ne "lockup" && [lsearch -exact $receivers $candidate] < 0} {
                    set order [lreplace $order $j $j]
                    lappend order $candidate
                    break
                }
            }
        }
        set chain($i) $order
    }

    set scan_enable_loads {}
    set list_file [open $chain_file w]
    puts $list_file "# chain position kind instance clock"
    for {set i 0} {$i < $count} {incr i} {
        set previous [port_net "scan_in\[$i\]"]
        set position 0
        set lockup_inst ""
        foreach element $chain($i) {
            if {$element eq "lockup"} {
                # Lockup latch clocked like the last side-clock flop, open while its clock is low
                set last_side [lindex $chain($i) [expr {[lsearch -exact $chain($i) lockup] - 1}]]
                lassign [inst_center $last_side] x y
                set lockup_inst [new_inst $::LOCKUP_LATCH_CELL scan_lockup_$i $x $y]
                lassign $::LOCKUP_LATCH_PINS pin_d pin_clk pin_q
                connect_pin $lockup_inst $pin_d $previous
                connect_pin $lockup_inst $pin_clk [[$last_side findITerm CLK] getNet]
                set previous [new_net scan_lockup_${i}_q]
                connect_pin $lockup_inst $pin_q $previous
                puts $list_file "$i $position lockup [plain_name $lockup_inst] $::scan_side_clock"
                incr position
                continue
            }
            connect_pin $element $::SCAN_IN_PIN $previous
            lappend scan_enable_loads [list $i $element]
            puts $list_file "$i $position flop [plain_name $element] $domain($element)"
            incr position
            set previous [[$element findITerm QN] getNet]
            if {$previous eq "NULL" || $previous eq ""} {
                set previous [new_net scan_q_[$element getName]]
                [$element findITerm QN] connect $previous
            }
        }
        scan_drive_output $i $previous [lindex $chain($i) end]
        set flops [expr {[llength $chain($i)] - ($lockup_inst ne "" ? 1 : 0)}]
        puts "scan: chain $i has $flops flops"
    }
    close $list_file

    scan_enable_tree $scan_enable_loads
}

proc scan_drive_output {index net last} {
    set block [ord::get_db_block]
    set port "scan_out\[$index\]"
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        $bterm disconnect
        if {[$old getName] eq $port} {
            $old rename "${port}_tie"
        }
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old
        }
    }
    lassign [inst_center $last] x y
    set buffer [new_inst $::scan_out_buffer scan_out_buf_$index $x $y]
    set out [odb::dbNet_create $block $port]
    $bterm connect $out
    connect_pin $buffer A $net
    connect_pin $buffer Y $out
}

# Buffer tree: a root, one buffer a chain, one leaf for every few flops in
# chain order, each put at the centre of what it drives
proc scan_enable_tree {loads} {
    set block [ord::get_db_block]
    set port [port_net scan_en]
    set root_net [new_net scan_en_root]
    set root_x 0
    set root_y 0
    set bterm [$block findBTerm scan_en]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set core [$block getCoreArea]
    set root_x [expr {min(max($root_x, [$core xMin]), [$core xMax])}]
    set root_y [expr {min(max($root_y, [$core yMin]), [$core yMax])}]
    set root [new_inst $::scan_root_buffer scan_en_root_buf $root_x $root_y]
    connect_pin $root A $port
    connect_pin $root Y $root_net

    set by_chain [dict create]
    foreach entry $loads {
        dict lappend by_chain [lindex $entry 0] [lindex $entry 1]
    }
    set leaves 0
    dict for {chain flops} $by_chain {
        set chain_net [new_net scan_en_chain_$chain]
        set groups {}
        for {set i 0} {$i < [llength $flops]} {incr i $::scan_leaf_fanout} {
            lappend groups [lrange $flops $i [expr {$i + $::scan_leaf_fanout - 1}]]
        }
        set chain_x 0.0
        set chain_y 0.0
        set index 0
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach flop $group {
                lassign [inst_center $flop] fx fy
                set x [expr {$x + $fx}]
                set y [expr {$y + $fy}]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set chain_x [expr {$chain_x + $x / [llength $groups]}]
            set chain_y [expr {$chain_y + $y / [llength $groups]}]
            set leaf [new_inst $::scan_leaf_buffer scan_en_leaf_${chain}_${index}_buf $x $y]
            set leaf_net [new_net scan_en_leaf_${chain}_$index]
            connect_pin $leaf A $chain_net
            connect_pin $leaf Y $leaf_net
            foreach flop $group {
                connect_pin $flop $::SCAN_ENABLE_PIN $leaf_net
            }
            incr index
            incr leaves
        }
        set mid [new_inst $::scan_chain_buffer scan_en_chain_${chain}_buf $chain_x $chain_y]
        connect_pin $mid A $root_net
        connect_pin $mid Y $chain_net
    }
    puts "scan: scan_en tree of 1 root, [dict size $by_chain] chain and $leaves leaf buffers"
}

# ----------------------------------------------------------------------------
# Order by clock tree leaf
# ----------------------------------------------------------------------------

# Net that clocks a chain element, and the net one level up the tree
proc leaf_clock_net {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return [list "" ""]
    }
    set leaf [$iterm getNet]
    set parent $leaf
    set driver [net_driver $leaf]
    if {$driver ne ""} {
        foreach pin {A CLK} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL" && $input ne "" && [$input getNet] ne "NULL"} {
                set parent [$input getNet]
                break
            }
        }
    }
    return [list $leaf $parent]
}

# A scan hop between two leaf clusters sees the skew of two branches, while
# within one cluster it cancels. Once the trees exist, the shift-clock flops
# of each chain are put in order of their parent branch, then their leaf,
# each group where its flops stood on average, and the flops of one leaf in
# their old order. The side-clock segment, the lockup latch and the last flop
# stay where they are, so that no chain ends on a synchronizer.
proc scan_order_by_leaf {place_file chain_file} {
    set block [ord::get_db_block]
    set handle [open $place_file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set header [lindex $lines 0]
    foreach line [lrange $lines 1 end] {
        lassign $line chain position kind name clock
        lappend elements($chain) [list $kind $name $clock]
    }

    set before 0
    set after 0
    set out [open $chain_file w]
    puts $out $header
    foreach chain [lsort -integer [array names elements]] {
        set list $elements($chain)
        set lockup -1
        for {set i 0} {$i < [llength $list]} {incr i} {
            if {[lindex $list $i 0] eq "lockup"} {
                set lockup $i
            }
        }
        set head [lrange $list 0 $lockup]
        set body [lrange $list [expr {$lockup + 1}] end-1]
        set tail [lindex $list end]

        set index 0
        set keys {}
        foreach element $body {
            set inst [$block findInst [lindex $element 1]]
            if {$inst eq "NULL" || $inst eq ""} {
                error "scan: chain $chain element [lindex $element 1] not in the design"
            }
            set insts($index) $inst
            lassign [leaf_clock_net $inst] leaf parent
            dict lappend leaf_index $leaf $index
            dict lappend parent_index $parent $index
            set leaf_of($index) $leaf
            set parent_of($index) $parent
            incr index
        }
        foreach position [lsort -integer [array names insts]] {
            set leaf $leaf_of($position)
            set parent $parent_of($position)
            set leaf_members [dict get $leaf_index $leaf]
            set parent_members [dict get $parent_index $parent]
            set parent_mean [expr {[tcl::mathop::+ 0 {*}$parent_members] / double([llength $parent_members])}]
            set leaf_mean [expr {[tcl::mathop::+ 0 {*}$leaf_members] / double([llength $leaf_members])}]
            lappend keys [list $position $parent_mean $leaf_mean]
        }
        set ordered [lsort -real -index 2 [lsort -integer -index 0 $keys]]
        set ordered [lsort -real -index 1 $ordered]

        # Rewire the scan inputs of the body in the new order
        set first [lindex $body 0]
        set entry [[[$block findInst [lindex $first 1]] findITerm $::SCAN_IN_PIN] getNet]
        set previous $entry
        set new_body {}
        set old_leaf ""
        set new_leaf ""
        foreach key $ordered {
            set position [lindex $key 0]
            set inst $insts($position)
            if {$position > 0 && $leaf_of($position) ne $leaf_of([expr {$position - 1}])} {
                incr before
            }
            if {$new_leaf ne "" && $leaf_of($position) ne $new_leaf} {
                incr after
            }
            set new_leaf $leaf_of($position)
            scan_connect_input $inst $previous
            set previous [[$inst findITerm QN] getNet]
            lappend new_body [lindex $body $position]
        }
        if {[llength $body]} {
            set last [$block findInst [lindex $tail 1]]
            scan_connect_input $last $previous
        }

        set position 0
        foreach element [concat $head $new_body [list $tail]] {
            lassign $element kind name clock
            puts $out "$chain $position $kind $name $clock"
            incr position
        }
        array unset insts
        array unset leaf_of
        array unset parent_of
        set leaf_index [dict create]
        set parent_index [dict create]
    }
    close $out
    scan_remove_idle_buffers
    puts "scan: hops between leaf clusters $before before, $after after the leaf order"
}

proc scan_connect_input {inst net} {
    set iterm [$inst findITerm $::SCAN_IN_PIN]
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Buffers left without a load once scan inputs moved
proc scan_remove_idle_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB)} $master]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || $output eq ""} {
                continue
            }
            set net [$output getNet]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
                && [$net getSigType] eq "SIGNAL"} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }
    puts "scan: $removed idle buffers removed"
}
