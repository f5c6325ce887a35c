# percale_enc clock trees of the compact derivative

# Settings: the derivative's, which FLOW_CONFIG names
source $::env(FLOW_CONFIG)

open_stage $build_dir/place_detail.odb
read_sdc $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the floorplan's sizes
set floorplan [dict create]
set summary [open $build_dir/floorplan.txt]
foreach {key value} [read $summary] {
    dict set floorplan $key $value
}
close $summary
set block_x0 [dict get $floorplan block_x0_um]
set block_x1 [dict get $floorplan block_x1_um]
set corridor_y0 [dict get $floorplan corridor_y0_um]
set corridor_y1 [dict get $floorplan corridor_y1_um]
set centre_y [expr {($corridor_y0 + $corridor_y1) / 2}]
set middle_x [expr {($block_x0 + $block_x1) / 2}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]

# Find the regional clock gates
set gates [dict create]
foreach region $clock_regions {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "u_cg_${region}*" [$inst getName]] && [[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "cts: expected one $clock_gate_cell under u_cg_$region, found [llength $found]"
    }
    dict set gates $region [lindex $found 0]
}
set clock_net [[$block findBTerm ch_clk] getNet]

# Snap a point to the nearest row site and return {x y orientation} in database units
proc snap_to_site {block dbu x y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs([$box yMin] - $y * $dbu)}]
        if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax]} {
            continue
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set site_x [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / double($pitch)) * $pitch}]
    return [list $site_x [$box yMin] [$row getOrient]]
}

# Place an instance at a point, snapped to a site, and keep it there
proc place_at {block dbu inst x y} {
    lassign [snap_to_site $block $dbu $x $y] site_x site_y orientation
    $inst setOrient $orientation
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
}

# Make a trunk buffer that drives a new net from a given net
proc trunk_buffer {name master input_net} {
    global db block trunk_cells trunk_nets
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output_net [odb::dbNet_create $block ${name}_clock]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    lappend trunk_cells $inst
    lappend trunk_nets $output_net
    return $inst
}

# Move clock pins from one net to another
proc move_clock_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Take the SRAM clock pins off the bank trees
# Their branches are built after the leaf trees, so that the tree builder does not balance them with the flops.
set macro_pins [dict create]
foreach region {bank0 bank1} {
    set gated_net [[[dict get $gates $region] findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macro_pins $region $iterm
            $iterm disconnect
        }
    }
    if {[llength [dict get $macro_pins $region]] != $macros_per_bank} {
        error "cts: $region clocks [llength [dict get $macro_pins $region]] SRAMs, expected $macros_per_bank"
    }
}

# Lay out the trunk
# The trunk runs from the pin along the corridor to its middle and splits there into a west and an east arm of equal
# length, whose ends sit at the mouths of the corridor. The bank gates sit at the split behind padding buffers,
# so that every gate is the same number of buffer stages from the pin.
set trunk_cells {}
set trunk_nets {}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set above [expr {$centre_y + 0.5 * $row_height}]
set below [expr {$centre_y - 1.5 * $row_height}]
set west_x [expr {$block_x0 - $gate_mouth_offset}]
set east_x [expr {$block_x1 + $gate_mouth_offset}]

# Feed the pin to the split
set first_x [expr {$core_x0 + $trunk_pin_offset}]
set stages [expr {int(ceil(($middle_x - $first_x) / $trunk_stage_length))}]
set net $clock_net
set loads {}
foreach iterm [$clock_net getITerms] {
    lappend loads $iterm
}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$first_x + $stage * ($middle_x - $first_x) / $stages}]
    set inst [trunk_buffer clock_trunk_$stage $trunk_buffer_cell $net]
    place_at $block $dbu $inst $x $above
    set net [[$inst findITerm X] getNet]
}
set split_net $net
puts "cts: trunk of [expr {$stages + 1}] buffers from x [format %.1f $first_x] to the split at x [format %.1f $middle_x]"

# Build the two arms
set arm_stages [expr {int(ceil(($middle_x - $west_x) / $trunk_stage_length))}]
set arm_ends [dict create]
foreach {arm end_x y} [list west $west_x $below east $east_x $above] {
    set net $split_net
    for {set stage 1} {$stage <= $arm_stages} {incr stage} {
        set x [expr {$middle_x + $stage * ($end_x - $middle_x) / $arm_stages}]
        set inst [trunk_buffer clock_${arm}_$stage $trunk_buffer_cell $net]
        place_at $block $dbu $inst $x $y
        set net [[$inst findITerm X] getNet]
    }
    dict set arm_ends $arm $net
}
puts "cts: arms of $arm_stages buffers to x [format %.1f $west_x] and [format %.1f $east_x]"

# Pad the bank branch at the split
set net $split_net
for {set stage 1} {$stage <= $arm_stages} {incr stage} {
    set inst [trunk_buffer clock_bank_$stage $bank_padding_cell $net]
    place_at $block $dbu $inst $middle_x [expr {$above + $stage * $row_height}]
    set net [[$inst findITerm X] getNet]
}
dict set arm_ends bank $net

# Hang the gates on the arm ends
# The input and LDC gates take the west mouth, the frame and modulator gates the east mouth, and the bank gates the
# corridor's middle, each bank's gate on the side of its own channel.
set gate_places [dict create \
    ldc   [list west [expr {$west_x - 12}] [expr {$centre_y + 0.5 * $row_height}]] \
    bis   [list west [expr {$west_x - 12}] [expr {$centre_y - 2.5 * $row_height}]] \
    bank0 [list bank $middle_x [expr {$above + ($arm_stages + 1) * $row_height}]] \
    bank1 [list bank $middle_x [expr {$below - $row_height}]] \
    frame [list east [expr {$east_x + 12}] [expr {$centre_y + 1.5 * $row_height}]] \
    mod   [list east [expr {$east_x + 12}] [expr {$centre_y - 1.5 * $row_height}]]]
dict for {region place} $gate_places {
    lassign $place arm x y
    set gate [dict get $gates $region]
    move_clock_pin [$gate findITerm CLK] [dict get $arm_ends $arm]
    place_at $block $dbu $gate $x $y
    lappend trunk_cells $gate
    puts [format "cts: %s at %.1f %.1f on the %s arm" [$gate getName] $x $y $arm]
}

# Drive each bank tree from a root buffer beside its gate
# The corridor takes no leaf buffers, so without it the small gate cell drives the whole channel's wire alone, and the
# bank trees come out the slowest.
set bank_roots [dict create]
foreach region {bank0 bank1} {
    set gate [dict get $gates $region]
    set gated_net [[$gate findITerm GCLK] getNet]
    set tree_pins {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend tree_pins $iterm
        }
    }
    set root [trunk_buffer clock_${region}_root $bank_padding_cell $gated_net]
    set root_net [[$root findITerm X] getNet]
    foreach iterm $tree_pins {
        move_clock_pin $iterm $root_net
    }
    lassign [dict get $gate_places $region] arm x y
    place_at $block $dbu $root [expr {$x + $bank_root_offset}] $y
    dict set bank_roots $region $root_net
}

# Give the free registers their own tap at the west mouth
set free_tap [trunk_buffer clock_free $trunk_buffer_cell [dict get $arm_ends west]]
place_at $block $dbu $free_tap [expr {$west_x - 24}] $below
set free_net [[$free_tap findITerm X] getNet]
set free_count 0
foreach iterm $loads {
    if {[$iterm getNet] eq $clock_net && [$iterm isInputSignal]} {
        move_clock_pin $iterm $free_net
        incr free_count
    }
}
puts "cts: $free_count free registers on their own tap"

# Release the corridor for the trunk's own cells
# The corridor blockage is cut into pieces around each trunk cell that stands in it, so that nothing else is placed there.
# The holes at the bank gates are wider, so that their padding buffers are legalized beside them and not in the channels.
set corridor_blockage ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([$box yMin] - $corridor_y0 * $dbu) < 1 && abs([$box yMax] - $corridor_y1 * $dbu) < 1} {
        set corridor_blockage $blockage
    }
}
if {$corridor_blockage eq ""} {
    error "cts: the corridor blockage is missing"
}
set box [$corridor_blockage getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] blockage_x0 blockage_y0 blockage_x1 blockage_y1
odb::dbBlockage_destroy $corridor_blockage
set cuts [list $blockage_x0 $blockage_x1]
set holes {}
set bank_gates [list [dict get $gates bank0] [dict get $gates bank1]]
foreach inst $trunk_cells {
    set cell_box [$inst getBBox]
    set room [expr {$inst in $bank_gates ? round($bank_padding_room * $dbu) : 0}]
    set x0 [expr {[$cell_box xMin] - $room}]
    set x1 [expr {[$cell_box xMax] + $room}]
    if {$x1 > $blockage_x0 && $x0 < $blockage_x1
        && [$cell_box yMax] > $blockage_y0 && [$cell_box yMin] < $blockage_y1} {
        lappend holes [list $x0 [$cell_box yMin] $x1 [$cell_box yMax]]
        lappend cuts [expr {max($x0, $blockage_x0)}] [expr {min($x1, $blockage_x1)}]
    }
}
set cuts [lsort -integer -unique $cuts]
set pieces 0
foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set taken {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        if {$x0 < $right && $x1 > $left} {
            lappend taken [list $y0 $y1]
        }
    }
    set bottom $blockage_y0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $blockage_y1 $blockage_y1]]] {
        lassign $span y0 y1
        if {$y0 > $bottom} {
            odb::dbBlockage_create $block $left $bottom $right $y0
            incr pieces
        }
        set bottom [expr {max($bottom, $y1)}]
    }
}
puts "cts: corridor blockage cut into $pieces pieces around [llength $holes] trunk cells"

# Legalize the trunk and fix it
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Route the trunk on the upper layers with double width and spacing
create_ndr -name $trunk_rule -width [list $trunk_rule_layers *2] -spacing [list $trunk_rule_layers *2]
foreach net [concat [list $clock_net] $trunk_nets] {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}

# Build the leaf trees below the gates and the free tap, and the fabric clock's tree
# The tree builder is kept from delaying whole trees for hold, because the trees are padded to one latency below.
set leaf_nets [list [$free_net getName]]
dict for {region gate} $gates {
    if {[dict exists $bank_roots $region]} {
        lappend leaf_nets [[dict get $bank_roots $region] getName]
    } else {
        lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets fab_clk -buf_list $fabric_buffers -sink_clustering_size $leaf_fanout \
    -sink_clustering_max_diameter $leaf_cluster_diameter -max_slew $leaf_max_slew -no_tree_balance
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_buffers -sink_clustering_size $leaf_fanout \
    -sink_clustering_max_diameter $leaf_cluster_diameter -max_slew $leaf_max_slew -no_tree_balance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: leaf trees built"

# Pad the faster leaf trees at their root
# Each tree is measured from its gate's clock pin, and buffers are added at the gate output until it is within one
# padding step of the slowest tree, so that the flops of every region see the same latency. The aim stays at the
# slowest tree as first built, because one padding buffer is longer than the step and a moving aim climbs.
set tap_pins [dict create free [$free_tap findITerm A]]
dict for {region gate} $gates {
    dict set tap_pins $region [$gate findITerm CLK]
}
set tap_outputs [dict create free [$free_tap findITerm X]]
dict for {region gate} $gates {
    dict set tap_outputs $region [$gate findITerm GCLK]
}
for {set round 0} {$round < $leaf_padding_rounds} {incr round} {
    set delays [dict create]
    dict for {region pin} $tap_pins {
        set tap [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
        lassign [late_arrivals [clock_sinks [[dict get $tap_outputs $region] getNet]]] mean
        dict set delays $region [expr {$mean - $tap}]
    }
    set slowest [tcl::mathfunc::max {*}[dict values $delays]]
    if {$round == 0} {
        set padding_aim $slowest
    }
    set padded 0
    dict for {region delay} $delays {
        set aim [expr {$padding_aim + ([string match bank* $region] ? $bank_clock_lag : 0.0)}]
        if {$aim - $delay > $leaf_padding_step} {
            set output [dict get $tap_outputs $region]
            set inst [$output getInst]
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell $leaf_padding_cell -net [[$output getNet] getName] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_${region}_pad -net_name clock_${region}_pad]
            incr padded
        }
    }
    estimate_parasitics -placement
    puts "cts: padding round $round, [llength [dict keys $delays]] trees from [format %.3f [tcl::mathfunc::min {*}[dict values $delays]]] to [format %.3f $slowest] ns, aim [format %.3f $padding_aim] ns, $padded padded"
    if {!$padded} {
        break
    }
}

# Clock the SRAMs ahead of their flops
# Each bank's clock pins face its channel beside the corridor, and hang on a small tree of their own from the gate
# output: one buffer in the channel at the corridor's middle and one at each macro's pin, then the buffer sizes are
# chosen so that the pins lead the bank's flops.
foreach region {bank0 bank1} {
    set gate [dict get $gates $region]
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins [dict get $macro_pins $region]
    set pin_ys [lmap iterm $pins {expr {double([[$iterm getBBox] yMin]) / $dbu}}]
    set channel_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
    set mouth [trunk_buffer clock_${region}_sram $macro_root_cell $gated_net]
    place_at $block $dbu $mouth $middle_x $channel_y
    set mouth_net [[$mouth findITerm X] getNet]
    set columns [dict create]
    foreach iterm $pins {
        set pin_x [expr {double([[$iterm getBBox] xMin]) / $dbu}]
        dict lappend columns [expr {round($pin_x)}] $iterm
    }
    set column_buffers {}
    dict for {pin_x column_pins} $columns {
        set buffer [trunk_buffer clock_${region}_sram_$pin_x $macro_leaf_cell $mouth_net]
        place_at $block $dbu $buffer $pin_x $channel_y
        foreach iterm $column_pins {
            $iterm connect [[$buffer findITerm X] getNet]
        }
        lappend column_buffers $buffer
    }
    detailed_placement

    set flops {}
    foreach iterm [clock_sinks $gated_net] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend flops $iterm
        }
    }

    # Find the padding chain below the gate
    # Only the padding buffers are candidates, since a load on a net inside the leaf tree would skew its flops.
    set chain [list $gated_net]
    while {1} {
        set loads {}
        foreach iterm [[lindex $chain end] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $mouth} {
                lappend loads $iterm
            }
        }
        set next [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match clock_${region}_pad* [[$next getInst] getName]]} {
            break
        }
        lappend chain [[[$next getInst] findITerm X] getNet]
    }

    # Hang the branch on the chain where its lead comes nearest the aim, then size its buffers
    set best ""
    foreach net $chain {
        foreach root_cell $macro_root_choices {
            foreach leaf_cell $macro_leaf_choices {
                [$mouth findITerm A] disconnect
                [$mouth findITerm A] connect $net
                $mouth swapMaster [$db findMaster $root_cell]
                foreach buffer $column_buffers {
                    $buffer swapMaster [$db findMaster $leaf_cell]
                }
                estimate_parasitics -placement
                lassign [late_arrivals $flops] flop_mean
                lassign [late_arrivals $pins] macro_mean
                set lead [expr {$flop_mean - $macro_mean}]
                if {$best eq "" || abs($lead - $macro_clock_lead) < abs([lindex $best 0] - $macro_clock_lead)} {
                    set best [list $lead $net $root_cell $leaf_cell]
                }
            }
        }
    }
    lassign $best lead net root_cell leaf_cell
    set tap_name [$net getName]
    [$mouth findITerm A] disconnect
    [$mouth findITerm A] connect $net
    $mouth swapMaster [$db findMaster $root_cell]
    foreach buffer $column_buffers {
        $buffer swapMaster [$db findMaster $leaf_cell]
    }
    estimate_parasitics -placement

    # Delay the branch further where the chain has too little
    set sram_delays 0
    while {$lead > $macro_clock_lead + $leaf_padding_step && $sram_delays < $leaf_padding_rounds} {
        set mouth_input [$mouth findITerm A]
        lassign [$mouth getLocation] x y
        incr sram_delays
        insert_buffer -buffer_cell $leaf_padding_cell -load_pins [list [get_full_name [sta::db_to_sta_pin $mouth_input]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_${region}_sram_delay -net_name clock_${region}_sram_delay
        estimate_parasitics -placement
        lassign [late_arrivals $flops] flop_mean
        lassign [late_arrivals $pins] macro_mean
        set lead [expr {$flop_mean - $macro_mean}]
    }
    foreach inst [concat [list $mouth] $column_buffers] {
        $inst setPlacementStatus FIRM
        lappend trunk_cells $inst
    }
    foreach net [list $mouth_net {*}[lmap buffer $column_buffers {[$buffer findITerm X] getNet}]] {
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
    puts [format "cts: %s SRAMs from %s through %d delay buffers on %s and %s, %.3f ns ahead of the flops" \
        $region $tap_name $sram_delays $root_cell $leaf_cell $lead]
}
detailed_placement
estimate_parasitics -placement

# Keep the trunk, the gates, the padding and the SRAM branches as built
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] && [lsearch -exact $trunk_cells $inst] < 0} {
        lappend trunk_cells $inst
    }
}
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# Close the corridor's free sites where a grade asks for it
# The holes cut around the trunk cells stay open after the tree is built, and the repairs that follow would
# legalize their buffers into them. Each row's free stretch in the corridor gets a blockage of its own.
if {[info exists corridor_closed_after_tree] && $corridor_closed_after_tree} {
    set corridor [list [expr {round($block_x0 * $dbu)}] [expr {round($corridor_y0 * $dbu)}] \
        [expr {round($block_x1 * $dbu)}] [expr {round($corridor_y1 * $dbu)}]]
    lassign $corridor box_x0 box_y0 box_x1 box_y1
    set closed 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y0 [expr {max([$row_box yMin], $box_y0)}]
        set row_y1 [expr {min([$row_box yMax], $box_y1)}]
        if {$row_y0 >= $row_y1 || [$row_box xMax] <= $box_x0 || [$row_box xMin] >= $box_x1} {
            continue
        }
        set taken {}
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box yMin] < $row_y1 && [$box yMax] > $row_y0} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box yMin] < $row_y1 && [$box yMax] > $row_y0 && [$box xMax] > $box_x0 && [$box xMin] < $box_x1} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        set left $box_x0
        foreach span [concat [lsort -integer -index 0 $taken] [list [list $box_x1 $box_x1]]] {
            lassign $span x0 x1
            if {$x0 > $left} {
                odb::dbBlockage_create $block $left $row_y0 [expr {min($x0, $box_x1)}] $row_y1
                incr closed
            }
            set left [expr {max($left, $x1)}]
            if {$left >= $box_x1} {
                break
            }
        }
    }
    puts "cts: corridor closed to later cells by $closed blockages"
}

# Time with the built tree
# Port budgets follow the tree, so the constraints are read again now that the clocks propagate.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_tree cts_built

# Delay each SRAM data, mask and address input by one cell
# The SRAMs hold these inputs for about 1.0 ns at the slow corner. The early SRAM clocks cover part of it and these
# cells most of the rest, so that the routed repair has little left to add.
set macro_delays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set delay_cell ""
        foreach {pattern cell} $macro_input_delay_cells {
            if {[string match $pattern $pin_name]} {
                set delay_cell $cell
                break
            }
        }
        if {$delay_cell eq "" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name macro_delay -net_name macro_delay
        lappend macro_delays [[$iterm getNet] getName]
    }
}
set delay_cells {}
foreach inst [$block getInsts] {
    if {[string match macro_delay* [$inst getName]]} {
        lappend delay_cells [$inst getName]
    }
}
set_dont_touch $delay_cells
detailed_placement
estimate_parasitics -placement
puts "cts: [llength $delay_cells] delay cells on SRAM inputs"

# Repair setup
# Hold waits for the routed design, where it is repaired once on extracted wires.
repair_timing -setup -setup_margin $setup_margin
buffer_lone_ports cts
detailed_placement
check_placement -verbose
run_hook repair_ports
estimate_parasitics -placement
report_clock_tree cts
report_stage cts

# Tie the supplies of the cells made here
global_connect

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "cts: done"
