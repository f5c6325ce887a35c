# percale_enc layout settings of the low-power 138 MHz grade (release 1.5)
#
# The grade's settings (release 1.3's), read first and kept, with the release's own on top.

source [file join [file dirname [info script]] .. .. fast flow config.tcl]

set release_dir [file join $project_dir fast_lp]

# Constraints
# The release names the SRAM capture registers in their load-gated groups.
set sdc_func $release_dir/constraints/func.sdc
set sdc_modes [dict create func $sdc_func shift $project_dir/constraints/shift.sdc]

# Load gates
# Each load gate of the channel clock stands at the root of its regional gate's tree with its enable register
# beside it, and drives its group through a strong buffer of its own. The LDC and frame builder gates hang on a
# root buffer beside the regional gate, since the gate cell drives about 0.03 pF within the leaf slew, and the
# bank gates on the bank's root buffer.
set load_gate_pattern *u_load_gate.u_cell
set load_gate_mouth_offset 84.0
set load_gate_pitch 48.0
set load_gate_slot_offset 8.0
set load_root_cell sg13g2_buf_8
set load_root_offset 24.0
set load_tree_cell sg13g2_buf_16
# The enable registers of the bank and frame builder gates are clocked from small taps of their own.
set far_tap_cell sg13g2_buf_4

# Leaf trees below the load gates
# A group longer than load_arm_span is cut into parts of about load_arm_sinks registers, each below an arm buffer.
# The sparse groups (the bank groups along the SRAM pins and the stream entries) take wider leaf clusters.
set load_arm_cell sg13g2_buf_8
set load_arm_sinks 64
set load_arm_span 800.0
# A capture group has only 64 registers, but they can stand along the whole macro row of its bank.
set load_arm_length 400.0
set load_cluster_diameter 100.0

# Padding
# The last padding buffer of a tree, and a delay ahead of an SRAM branch, take the size that comes nearest the aim.
# A tree still early by more than the tolerance takes one more buffer where that brings it nearer.
set clock_delay_choices {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set padding_trim_tolerance 0.025

# Fabric clock and reset
# The stream input's entry gates hang on root buffers of the fabric clock and drive their groups through buffers.
set entry_root_cell sg13g2_buf_4
set entry_tree_cell sg13g2_buf_8
# The fabric reset's synchronizer into the channel clock stands at its pin (port, then its registers).
set port_synchronizers {fab_rst_n u_fab_reset_to_ch.*}

# Find the regional gate that a clock pin hangs below, through buffers
proc regional_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[regexp {^u_cg_([a-z0-9]+)[./]} [$driver getName] -> region]} {
            return $region
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# List the channel clock's load gates with their regions, by name
proc load_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::clock_gate_cell && [string match $::load_gate_pattern [$inst getName]]} {
            set region [regional_gate_of [$inst findITerm CLK]]
            if {$region ne ""} {
                lappend gates [list $inst $region]
            }
        }
    }
    return [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Find the register that drives a gate's enable, through buffers and inverter pairs that placement put after it
proc load_gate_enable {inst} {
    set net [[$inst findITerm GATE] getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[$driver findITerm CLK] ne "NULL" && $inversions % 2 == 0} {
            return $driver
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            error "[$inst getName] is enabled from [$driver getName] ($master), not from a register"
        }
        set net [[$driver findITerm A] getNet]
    }
    error "[$inst getName] has no enable register"
}

# Follow a clock net down through buffers and clock gates and list the clock pins at its ends
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks {*}[gated_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[string match sg13g2_buf_* $master] && [$inst findITerm X] ne "NULL"} {
            lappend sinks {*}[gated_sinks [[$inst findITerm X] getNet]]
        } elseif {$master ne $::clock_gate_cell} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Worst setup slack into a clock gate's enable, in ns
proc enable_slack {inst} {
    set paths [find_timing_paths -to [sta::db_to_sta_pin [$inst findITerm GATE]] -path_delay max]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Print the channel clock's insertion delay, skew, gate arrivals, SRAM lead, gated share and enable slacks
# This takes the place of release 1.1's report, which stops at the first gate and would take a load gate's clock
# pin for a flop. Each sink is tagged with the regional gate above it, through any load gate, and each load gate is
# given with the mean arrival of its own flops. Enables of regional and load gates are timed alike.
proc report_clock_tree {stage} {
    global build_dir clock_gate_cell
    set prefix [lindex [split $stage _] 0]
    set block [ord::get_db_block]

    # Walk the tree from the pin
    set flops {}
    set macros [dict create]
    set gated 0
    set region_flops [dict create]
    set load_gate_flops [dict create]
    set queue [list [list [[$block findBTerm ch_clk] getNet] "" ""]]
    set gate_pins [dict create]
    set load_pins [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net regional load
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $clock_gate_cell} {
                set name [$inst getName]
                if {[regexp {^u_cg_([a-z0-9]+)[./]} $name -> region]} {
                    dict set gate_pins $region $iterm
                    lappend queue [list [[$inst findITerm GCLK] getNet] $region ""]
                } else {
                    dict set load_pins $inst $iterm
                    lappend queue [list [[$inst findITerm GCLK] getNet] $regional $inst]
                }
            } elseif {[string match sg13g2_buf_* $master] && [$inst findITerm X] ne "NULL"} {
                lappend queue [list [[$inst findITerm X] getNet] $regional $load]
            } elseif {[[$inst getMaster] isBlock]} {
                dict lappend macros $regional $iterm
            } else {
                lappend flops $iterm
                if {$regional ne ""} {
                    incr gated
                    dict lappend region_flops $regional $iterm
                }
                if {$load ne ""} {
                    dict lappend load_gate_flops $load $iterm
                }
            }
        }
    }
    set macro_pins [concat {*}[dict values $macros]]

    # Insertion, skew and spreads
    lassign [late_arrivals $flops] flop_mean flop_min flop_max
    lassign [late_arrivals $macro_pins] macro_mean macro_min macro_max
    lassign [late_arrivals [dict values $gate_pins]] gate_mean gate_min gate_max
    set insertion [expr {max($flop_max, $macro_max)}]
    set skew [expr {$insertion - min($flop_min, $macro_min)}]
    puts [format "%s: ch_clk insertion %.3f ns, skew %.3f ns with SRAMs, %.3f ns among flops (slow, late)" \
        $prefix $insertion $skew [expr {$flop_max - $flop_min}]]
    puts [format "%s: ch_clk regional gate pins %.3f to %.3f ns, spread %.3f ns; flops %.3f to %.3f ns, mean %.3f ns" \
        $prefix $gate_min $gate_max [expr {$gate_max - $gate_min}] $flop_min $flop_max $flop_mean]
    dict for {region pins} $macros {
        lassign [late_arrivals $pins] mean low high
        lassign [late_arrivals [dict get $region_flops $region]] bank_mean
        puts [format "%s: ch_clk %s SRAMs %.3f to %.3f ns, %.3f ns ahead of the mean of the bank's flops (%.3f ns)" \
            $prefix $region $low $high [expr {$bank_mean - $mean}] $bank_mean]
    }
    puts [format "%s: ch_clk %d of %d flops behind a regional gate (%.1f%%), %d behind a load gate" \
        $prefix $gated [llength $flops] [expr {100.0 * $gated / [llength $flops]}] \
        [llength [concat {*}[dict values $load_gate_flops]]]]

    # Gates, their arrivals and their enables
    set report [open $build_dir/$stage.clock.rpt w]
    puts $report [format "%-52s %10s %10s %9s %6s %12s" gate late_slow early_fast flop_mean flops enable_slack]
    set worst_enable ""
    foreach {inst pin kind} [concat \
        [concat {*}[lmap {region pin} $gate_pins {list [$pin getInst] $pin regional}]] \
        [concat {*}[lmap {inst pin} $load_pins {list $inst $pin load}]]] {
        set sta_pin [sta::db_to_sta_pin $pin]
        set late [get_property $sta_pin arrival_max_rise]
        set early [get_property $sta_pin arrival_min_rise]
        set slack [enable_slack $inst]
        if {$slack ne "" && ($worst_enable eq "" || $slack < [lindex $worst_enable 0])} {
            set worst_enable [list $slack [$inst getName]]
        }
        set mean ""
        set count ""
        if {$kind eq "load"} {
            lassign [late_arrivals [dict get $load_gate_flops $inst]] mean
            set count [llength [dict get $load_gate_flops $inst]]
            puts [format "%s: load gate %s clock %.3f ns, flops %.3f ns, enable slack %.3f ns" \
                $prefix [regsub {\.u_load_gate\.u_cell$} [$inst getName] {}] $late $mean $slack]
            set mean [format %.3f $mean]
        } else {
            puts [format "%s: regional gate %s clock %.3f ns, enable slack %.3f ns" $prefix [$inst getName] $late $slack]
        }
        puts $report [format "%-52s %10.3f %10.3f %9s %6s %12.3f" [$inst getName] $late $early $mean $count $slack]
    }
    puts [format "%s: worst gate enable slack %.3f ns at %s" $prefix {*}$worst_enable]
    foreach iterm $macro_pins {
        set sta_pin [sta::db_to_sta_pin $iterm]
        puts $report [format "%-52s %10.3f %10.3f" [get_full_name $sta_pin] [get_property $sta_pin arrival_max_rise] \
            [get_property $sta_pin arrival_min_rise]]
    }
    close $report
    foreach corner [dict keys $::corner_libs] {
        report_clock_latency -scenes $corner >> $build_dir/$stage.clock.rpt
        report_clock_skew -scenes $corner >> $build_dir/$stage.clock.rpt
    }
}

# Bank trees
# The bank trees run 0.1 ns behind the others, not release 1.3's 0.2 ns. The SRAM branches still lead the banks'
# flops by the full lead through their delay buffers, and the lag sets the release's latest sinks, since the load
# gate trees are the slowest as first built.
set bank_clock_lag 0.1

# Channel reset synchronizer
# A delay cell in front of its clear pins holds the shift mode's removal check there (see the clock tree stage).
set reset_sync_delay_cell sg13g2_dlygate4sd3_1
