# percale_enc scan chain stitching

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

open_stage $build_dir/place_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}

# Sort registers by domain
set domains [dict create ch_clk {} fab_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan: [$inst getName] is clocked from '$root', not from ch_clk or fab_clk"
    }
    dict lappend domains $root $inst
}

# Order a band's registers in stripes of the given height, walked east and west by turns
proc order_band {insts dbu stripe} {
    set rows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend rows [list $inst [expr {int($y / ($stripe * $dbu))}] $x]
    }
    set ordered {}
    set rows [lsort -integer -index 1 [lsort -integer -index 2 $rows]]
    set current -1
    set stripe_insts {}
    foreach row [concat $rows [list {end -1 0}]] {
        lassign $row inst index x
        if {$index != $current && [llength $stripe_insts]} {
            if {$current % 2} {
                set stripe_insts [lreverse $stripe_insts]
            }
            lappend ordered {*}$stripe_insts
            set stripe_insts {}
        }
        set current $index
        if {$inst ne "end"} {
            lappend stripe_insts $inst
        }
    }
    return $ordered
}

# Find the register that a synchronizer's first stage feeds
proc follower {inst} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
            return [$iterm getInst]
        }
    }
    error "scan: first stage [$inst getName] feeds no register"
}

# Put each synchronizer's first stage straight before the register it feeds,
# so that its output reaches that register only and no chain ends on it
proc keep_synchronizers {chain pattern} {
    foreach inst $chain {
        if {[string match $pattern [$inst getName]]} {
            set chain [lsearch -all -inline -not -exact $chain $inst]
            set chain [linsert $chain [lsearch -exact $chain [follower $inst]] $inst]
        }
    }
    return $chain
}

# Cut each domain into bands of equal count from south to north, one a chain
# A first stage joins the band of the register that it feeds.
set chain_sizes [dict create ch_clk $scan_chains_ch fab_clk $scan_chains_fab]
set first_chain [dict create ch_clk 0 fab_clk $scan_chains_ch]
set chains {}
dict for {domain insts} $domains {
    set count [dict get $chain_sizes $domain]
    set by_height [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 1]}]]
    set total [llength $by_height]
    set band_of [dict create]
    set position 0
    foreach row $by_height {
        dict set band_of [lindex $row 0] [expr {$position * $count / $total}]
        incr position
    }
    foreach inst $insts {
        if {[string match $synchronizer_first_stage [$inst getName]]} {
            dict set band_of $inst [dict get $band_of [follower $inst]]
        }
    }
    for {set band 0} {$band < $count} {incr band} {
        set band_insts [dict keys [dict filter $band_of value $band]]
        set chain [order_band $band_insts $dbu 20.0]
        set chain [keep_synchronizers $chain $synchronizer_first_stage]
        dict set chains [expr {[dict get $first_chain $domain] + $band}] [list $domain $chain]
    }
}

# Stitch each chain from scan_in to scan_out
set tie_nets {}
set report [open $build_dir/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] domain chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        lappend tie_nets $old
    }
    # Drive the port from a buffer beside the chain's last register, where a grade asks for it
    # (scan_out_buffer_cell), since a small register would otherwise drive the whole wire to a far port.
    if {[info exists scan_out_buffer_cell]} {
        set last [lindex $chain end]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer_cell] scan_out_buffer_$index]
        set port_net [odb::dbNet_create $block scan_out_net_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set previous $port_net
    }
    $output connect $previous
    puts $report "chain $index $domain [llength $chain] [lmap inst $chain {$inst getName}]"
    puts "scan: chain $index on $domain, [llength $chain] registers, ends at [[lindex $chain end] getName]"
}
close $report

# Remove the tie cells that held scan_out low
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

write_db $build_dir/scan_stitch.odb
puts "scan: stitch done"
