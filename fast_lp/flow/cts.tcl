# percale_enc clock trees of the low-power grade

# Settings: the release's, which FLOW_CONFIG names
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
set slot_x [expr {($block_x0 + $block_x1) / 2}]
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

# Find the load gates below them and their enable registers
set load_gates [load_gates $block]
set load_regions [dict create]
set enables [dict create]
foreach gate $load_gates {
    lassign $gate inst region
    dict lappend load_regions $region $inst
    dict set enables $inst [load_gate_enable $inst]
}
puts "cts: [llength $load_gates] load gates below [join [dict keys $load_regions] {, }]"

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

# List the input pins on a net
proc top_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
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
    if {[llength [dict get $macro_pins $region]] != 4} {
        error "cts: $region clocks [llength [dict get $macro_pins $region]] SRAMs, expected 4"
    }
}

# Take the load gates off the regional trees
# Each is hung again at its tree's root once the leaf trees are built, so that the tree builder does not take it
# for a leaf sink. A spare flop that placement put on a load gate's clock takes the regional clock above it, so
# that a later change can use it whatever the group loads.
set spare_moves 0
foreach gate $load_gates {
    lassign $gate inst region
    set clock_pin [$inst findITerm CLK]
    set regional_net [$clock_pin getNet]
    $clock_pin disconnect
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
            move_clock_pin $iterm $regional_net
            incr spare_moves
        }
    }
}
puts "cts: load gates taken off their regional trees, $spare_moves spare flops moved to the regional clocks"

# Block each row's free stretch in the corridor and return the blockages
proc close_corridor_sites {} {
    global block dbu block_x0 block_x1 corridor_y0 corridor_y1
    set blockages {}
    set corridor [list [expr {round($block_x0 * $dbu)}] [expr {round($corridor_y0 * $dbu)}] \
        [expr {round($block_x1 * $dbu)}] [expr {round($corridor_y1 * $dbu)}]]
    lassign $corridor box_x0 box_y0 box_x1 box_y1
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
                lappend blockages [odb::dbBlockage_create $block $left $row_y0 [expr {min($x0, $box_x1)}] $row_y1]
            }
            set left [expr {max($left, $x1)}]
            if {$left >= $box_x1} {
                break
            }
        }
    }
    return $blockages
}

# Lay out the trunk
# The trunk runs from the pin to the column slot and splits there into a west and an east arm of equal length,
# whose ends sit at the mouths of the corridor. The bank gates sit at the split behind padding buffers,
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
set stages [expr {int(ceil(($slot_x - $first_x) / $trunk_stage_length))}]
set net $clock_net
set loads {}
foreach iterm [$clock_net getITerms] {
    lappend loads $iterm
}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set x [expr {$first_x + $stage * ($slot_x - $first_x) / $stages}]
    set inst [trunk_buffer clock_trunk_$stage $trunk_buffer_cell $net]
    place_at $block $dbu $inst $x $above
    set net [[$inst findITerm X] getNet]
}
set split_net $net
puts "cts: trunk of [expr {$stages + 1}] buffers from x [format %.1f $first_x] to the split at x [format %.1f $slot_x]"

# Build the two arms
set arm_stages [expr {int(ceil(($slot_x - $west_x) / $trunk_stage_length))}]
set arm_ends [dict create]
foreach {arm end_x y} [list west $west_x $below east $east_x $above] {
    set net $split_net
    for {set stage 1} {$stage <= $arm_stages} {incr stage} {
        set x [expr {$slot_x + $stage * ($end_x - $slot_x) / $arm_stages}]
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
    place_at $block $dbu $inst $slot_x [expr {$above + $stage * $row_height}]
    set net [[$inst findITerm X] getNet]
}
dict set arm_ends bank $net

# Hang the gates on the arm ends
# The input and LDC gates take the west mouth, the frame and modulator gates the east mouth, and the bank gates the
# corridor at the slot, each bank's gate on its own side of the trunk.
set gate_places [dict create \
    ldc   [list west [expr {$west_x - 12}] [expr {$centre_y + 0.5 * $row_height}]] \
    bis   [list west [expr {$west_x - 12}] [expr {$centre_y - 2.5 * $row_height}]] \
    bank0 [list bank $slot_x [expr {$above + ($arm_stages + 1) * $row_height}]] \
    bank1 [list bank $slot_x [expr {$below - $row_height}]] \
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

# Drive each bank tree, and each tree beside load gates, from a root buffer beside its gate
# The corridor and the slot take no leaf buffers, so without it the small gate cell drives the wire through the
# slot into the channel alone, and the bank trees come out the slowest. The LDC and frame builder gates also
# drive the root buffer of their load gates, so their own flops take a root buffer too.
set roots [dict create]
foreach region [lsort -unique [concat {bank0 bank1} [dict keys $load_regions]]] {
    set gate [dict get $gates $region]
    set gated_net [[$gate findITerm GCLK] getNet]
    set tree_pins {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend tree_pins $iterm
        }
    }
    set root_cell [expr {[string match bank* $region] ? $bank_padding_cell : $load_root_cell}]
    set root [trunk_buffer clock_${region}_root $root_cell $gated_net]
    set root_net [[$root findITerm X] getNet]
    foreach iterm $tree_pins {
        move_clock_pin $iterm $root_net
    }
    lassign [dict get $gate_places $region] arm x y
    set offset [dict get [dict create west -$load_root_offset east $load_root_offset bank $bank_root_offset] $arm]
    place_at $block $dbu $root [expr {$x + $offset}] $y
    dict set roots $region $root_net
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

# Give the enable registers of far load gates their own taps
# The bank gates' registers stand in the channels at the slot and the frame builder's at the east mouth, far from
# the free tap's tree, so each group takes a tap from the trunk beside it and is padded to the others below.
set far_taps [dict create bank0 $split_net bank1 $split_net frame [dict get $arm_ends east]]
set far_tap_names {}
dict for {region trunk_net} $far_taps {
    if {![dict exists $load_regions $region]} {
        continue
    }
    set registers [lmap inst [dict get $load_regions $region] {dict get $enables $inst}]
    set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
    set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
    set tap [trunk_buffer clock_free_$region $far_tap_cell $trunk_net]
    place_at $block $dbu $tap [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    foreach inst $registers {
        move_clock_pin [$inst findITerm CLK] [[$tap findITerm X] getNet]
    }
    lappend far_tap_names $region $tap
}
puts "cts: [expr {[llength $far_tap_names] / 2}] taps for the enable registers of far load gates"

# Split clock pins by place into a given number of parts, each cut at the median of its longer side
proc split_by_place {iterms parts} {
    if {$parts <= 1 || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {concat [list $iterm] [[$iterm getInst] getLocation]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
        [split_by_place [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# Drive each load gate's group through a strong buffer of its own, and a long group's parts through arm buffers
# The buffer stands beside the gate and drives the wire to the group. A bank group runs the whole length of its
# channel, and left to itself the tree builder puts the top of its tree at the channel's edge and adds levels. So
# a group longer than load_arm_span is cut by place into parts of about load_arm_sinks registers and at most
# load_arm_length long, each with an arm buffer at its centre, and the tree builder hangs the leaves below the arms.
# The arms are padded one by one.
set load_buffers [dict create]
set arm_nets [dict create]
set load_arms [dict create]
dict for {region insts} $load_regions {
    set index 0
    foreach inst $insts {
        set gated_net [[$inst findITerm GCLK] getNet]
        set tree_pins [top_pins $gated_net]
        set buffer [trunk_buffer clock_${region}_load$index $load_tree_cell $gated_net]
        lassign [$inst getLocation] x y
        place_at $block $dbu $buffer [expr {double($x) / $dbu + double([[$inst getMaster] getWidth]) / $dbu + 1.0}] \
            [expr {double($y) / $dbu}]
        set xs [lmap iterm $tree_pins {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $tree_pins {lindex [[$iterm getInst] getLocation] 1}]
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span <= $load_arm_span} {
            foreach iterm $tree_pins {
                move_clock_pin $iterm [[$buffer findITerm X] getNet]
            }
            dict lappend arm_nets $region [[$buffer findITerm X] getNet]
            dict set load_buffers $inst $buffer
            lappend trunk_cells $inst
            incr index
            continue
        }
        set parts [expr {max(1, int(pow(2, round(log(double([llength $tree_pins]) / $load_arm_sinks) / log(2)))),
            int(pow(2, ceil(log($span / $load_arm_length) / log(2)))))}]
        set arm 0
        foreach part [split_by_place $tree_pins $parts] {
            set arm_buffer [trunk_buffer clock_${region}_load${index}_arm$arm $load_arm_cell [[$buffer findITerm X] getNet]]
            set xs [lmap iterm $part {lindex [[$iterm getInst] getLocation] 0}]
            set ys [lmap iterm $part {lindex [[$iterm getInst] getLocation] 1}]
            place_at $block $dbu $arm_buffer [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
                [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
            foreach iterm $part {
                move_clock_pin $iterm [[$arm_buffer findITerm X] getNet]
            }
            dict lappend arm_nets $region [[$arm_buffer findITerm X] getNet]
            dict lappend load_arms $inst $arm_buffer
            incr arm
        }
        dict set load_buffers $inst $buffer
        lappend trunk_cells $inst
        incr index
    }
}
puts "cts: [dict size $load_buffers] load gates each drive their group through $load_tree_cell,\
    [dict size $load_arms] of them through [llength [concat {*}[dict values $load_arms]]] arm buffers"

# Take the stream input's entry gates off the fabric clock's tree, each with a buffer for its group
# They clock most of the fabric registers, whose mean clock arrival sets the fabric port budgets, so they hang
# near the clock's root below and not at the end of its tree.
set fabric_net [$block findNet fab_clk]
set entry_gates {}
foreach iterm [$fabric_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend entry_gates $inst
    }
}
set entry_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $entry_gates]
set entry_nets {}
set index 0
foreach inst $entry_gates {
    [$inst findITerm CLK] disconnect
    set gated_net [[$inst findITerm GCLK] getNet]
    set tree_pins [top_pins $gated_net]
    set buffer [trunk_buffer clock_entry$index $entry_tree_cell $gated_net]
    foreach iterm $tree_pins {
        move_clock_pin $iterm [[$buffer findITerm X] getNet]
    }
    lassign [$inst getLocation] x y
    place_at $block $dbu $buffer [expr {double($x) / $dbu + double([[$inst getMaster] getWidth]) / $dbu + 1.0}] \
        [expr {double($y) / $dbu}]
    lappend trunk_cells $inst
    lappend entry_nets [[[$buffer findITerm X] getNet] getName]
    incr index
}
puts "cts: [llength $entry_gates] entry gates taken off the fabric clock's tree, each driving its group through\
    $entry_tree_cell"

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

# Build the leaf trees below the gates, the free tap, the load gates and their arms, and the fabric clock's trees
# The tree builder is kept from delaying whole trees for hold, because the trees are padded to one latency below.
# The bank groups' registers stand in lines along the SRAM pins, a few to every 30 um, and an entry's registers
# spread over the FIFO, so their leaf clusters may span wider and still take eight registers each, which keeps their
# trees as shallow as the others.
set leaf_nets [list [$free_net getName]]
dict for {region gate} $gates {
    if {[dict exists $roots $region]} {
        lappend leaf_nets [[dict get $roots $region] getName]
    } else {
        lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
set wide_nets {}
dict for {region nets} $arm_nets {
    foreach net $nets {
        if {[string match *_arm* [$net getName]]} {
            lappend wide_nets [$net getName]
        } else {
            lappend leaf_nets [$net getName]
        }
    }
}
# Keep the leaf trees' buffers out of the corridor
# The tree builder legalizes its buffers into the holes that the corridor blockage leaves at the trunk cells, and the
# free tap's tree, whose enable registers stand at the slot, put two there. The holes' free sites are blocked while
# the leaf trees are built and opened again for the padding buffers.
set leaf_blockages [close_corridor_sites]
clock_tree_synthesis -clk_nets fab_clk -buf_list $fabric_buffers -sink_clustering_size $leaf_fanout \
    -sink_clustering_max_diameter $leaf_cluster_diameter -max_slew $leaf_max_slew -no_tree_balance
clock_tree_synthesis -clk_nets $entry_nets -buf_list $fabric_buffers -sink_clustering_size $leaf_fanout \
    -sink_clustering_max_diameter $load_cluster_diameter -max_slew $leaf_max_slew -no_tree_balance
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_buffers -sink_clustering_size $leaf_fanout \
    -sink_clustering_max_diameter $leaf_cluster_diameter -max_slew $leaf_max_slew -no_tree_balance
clock_tree_synthesis -clk_nets $wide_nets -buf_list $leaf_buffers -sink_clustering_size $leaf_fanout \
    -sink_clustering_max_diameter $load_cluster_diameter -max_slew $leaf_max_slew -no_tree_balance
foreach blockage $leaf_blockages {
    odb::dbBlockage_destroy $blockage
}
set_propagated_clock [all_clocks]
puts "cts: leaf trees built on [expr {[llength $leaf_nets] + [llength $wide_nets]}] channel clock nets and\
    [expr {[llength $entry_nets] + 1}] fabric clock nets"

# Hang the entry gates on the fabric clock's root
# Two root buffers, eight gates each, keep the port's net within the fanout limit. They stand beside the pin and
# drive the wire to their gates themselves, so that the clock pin's load stays near release 1.3's, because the
# block's views leave the chip's driver out of every clock arc.
set entry_roots 0
set pin_box [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
for {set first 0} {$first < [llength $entry_gates]} {incr first $leaf_fanout} {
    set group [lrange $entry_gates $first [expr {$first + $leaf_fanout - 1}]]
    set root [trunk_buffer clock_entry_root$entry_roots $entry_root_cell $fabric_net]
    place_at $block $dbu $root [expr {max([$pin_box xMin] / double($dbu), $core_x0) + 2.0 + 8.0 * $entry_roots}] \
        [expr {[$pin_box yMin] / double($dbu)}]
    foreach inst $group {
        [$inst findITerm CLK] connect [[$root findITerm X] getNet]
    }
    incr entry_roots
}
puts "cts: [llength $entry_gates] entry gates hung on $entry_roots root buffers of the fabric clock"

# List the trees to pad, each with the pins at its top, its sinks and where its padding goes
set trees [dict create]
dict set trees free [dict create pins [top_pins $free_net] sinks [clock_sinks $free_net] place $free_tap lag 0.0]
foreach {region tap} $far_tap_names {
    set net [[$tap findITerm X] getNet]
    dict set trees free_$region [dict create pins [top_pins $net] sinks [clock_sinks $net] place $tap lag 0.0]
}
# A tree below a root buffer is padded at its first leaf buffer, so that the load on the root buffer, which also
# drives the bank's load gates or the SRAM branch, hardly changes. The other trees are padded at their gate.
dict for {region gate} $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {[dict exists $roots $region]} {
        set net [dict get $roots $region]
        set pins [top_pins $net]
        set place [[lindex $pins 0] getInst]
    } else {
        set net $gated_net
        set pins [top_pins $net]
        set place $gate
    }
    set lag [expr {[string match bank* $region] ? $bank_clock_lag : 0.0}]
    dict set trees $region [dict create pins $pins sinks [clock_sinks $net] place $place lag $lag]
}
dict for {region insts} $load_regions {
    set index 0
    foreach inst $insts {
        set buffer [dict get $load_buffers $inst]
        set lag [expr {[string match bank* $region] ? $bank_clock_lag : 0.0}]
        if {[dict exists $load_arms $inst]} {
            set arm 0
            foreach arm_buffer [dict get $load_arms $inst] {
                dict set trees ${region}_load${index}_arm$arm [dict create pins [list [$arm_buffer findITerm A]] \
                    sinks [clock_sinks [[$arm_buffer findITerm X] getNet]] place $arm_buffer lag $lag]
                incr arm
            }
        } else {
            dict set trees ${region}_load$index [dict create pins [list [$buffer findITerm A]] \
                sinks [clock_sinks [[$buffer findITerm X] getNet]] place $inst lag $lag]
        }
        incr index
    }
}

# Hang the load gates at the roots of their regional trees
# The bank gates take the bank's root buffer. The LDC and frame builder gates take a root buffer of their own
# beside the regional gate, which drives them alone.
dict for {region insts} $load_regions {
    if {[string match bank* $region]} {
        set root_net [dict get $roots $region]
    } else {
        set gate [dict get $gates $region]
        set root [trunk_buffer clock_${region}_load_root $load_root_cell [[$gate findITerm GCLK] getNet]]
        lassign [$gate getLocation] x y
        set side [expr {$region eq "ldc" ? -1 : 1}]
        place_at $block $dbu $root [expr {double($x) / $dbu + 2 * $side * $load_root_offset}] [expr {double($y) / $dbu}]
        set root_net [[$root findITerm X] getNet]
    }
    foreach inst $insts {
        [$inst findITerm CLK] connect $root_net
    }
}
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
puts "cts: [llength $load_gates] load gates hung at their regional roots"

# Pad the faster trees at their top
# Every tree is measured by the mean late arrival of its sinks, and buffers are added at its top until it is within
# one padding step of the slowest tree, so that every flop sees the same latency whichever gates are above it. The
# bank trees aim later by the bank lag. The aim stays at the slowest tree as first built, because one padding
# buffer is longer than the step and a moving aim climbs.
for {set round 0} {$round < $leaf_padding_rounds} {incr round} {
    set arrivals [dict create]
    dict for {name tree} $trees {
        lassign [late_arrivals [dict get $tree sinks]] mean
        dict set arrivals $name [expr {$mean - [dict get $tree lag]}]
    }
    set slowest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set fastest [tcl::mathfunc::min {*}[dict values $arrivals]]
    if {$round == 0} {
        set padding_aim $slowest
        set slowest_tree [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
        set first_built $arrivals
    }
    set padded 0
    dict for {name arrival} $arrivals {
        if {$padding_aim - $arrival <= $leaf_padding_step} {
            continue
        }
        set tree [dict get $trees $name]
        set pins [dict get $tree pins]
        lassign [[dict get $tree place] getLocation] x y
        insert_buffer -buffer_cell $leaf_padding_cell -load_pins [lmap iterm $pins {get_full_name [sta::db_to_sta_pin $iterm]}] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_${name}_pad -net_name clock_${name}_pad
        set net [[lindex $pins 0] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set trees $name pins [list [[$iterm getInst] findITerm A]]
            }
        }
        incr padded
    }
    estimate_parasitics -placement
    puts [format "cts: padding round %d, %d trees from %.3f to %.3f ns, aim %.3f ns (%s), %d padded" \
        $round [dict size $arrivals] $fastest $slowest $padding_aim $slowest_tree $padded]
    if {!$padded} {
        break
    }
}

# Size a tree's last padding buffer for the mean arrival nearest its target, and return that mean
proc trim_tree {tree target} {
    set last [[lindex [dict get $tree pins] 0] getInst]
    set best ""
    foreach master $::clock_delay_choices {
        $last swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        lassign [late_arrivals [dict get $tree sinks]] mean
        if {$best eq "" || abs($mean - $target) < abs([lindex $best 0] - $target)} {
            set best [list $mean $master]
        }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    return [lindex $best 0]
}

# Trim each padded tree by the size of its last padding buffer
# A padding buffer is longer than the step, so a tree can end up to a buffer's delay from the aim. The sizes of
# the last one move it by a few tens of picoseconds either way. Trees that share a driver move each other a
# little, so the trim is repeated until no size changes.
set trimmed 0
for {set pass 0} {$pass < $leaf_padding_rounds} {incr pass} {
    set changed 0
    dict for {name tree} $trees {
        set last [[lindex [dict get $tree pins] 0] getInst]
        if {![string match clock_${name}_pad* [$last getName]]} {
            continue
        }
        set current [[$last getMaster] getName]
        trim_tree $tree [expr {$padding_aim + [dict get $tree lag]}]
        if {[[$last getMaster] getName] ne $current} {
            incr changed
        }
        if {$pass == 0} {
            incr trimmed
        }
    }
    if {!$changed} {
        break
    }
}
puts "cts: $trimmed padded trees trimmed in [expr {$pass + 1}] passes"

# Pad the trees still early by more than the trim tolerance with one more buffer, sized, where it comes nearer
# A buffer that brings a tree no nearer its target is taken out again.
set fine_pads 0
dict for {name tree} $trees {
    set target [expr {$padding_aim + [dict get $tree lag]}]
    lassign [late_arrivals [dict get $tree sinks]] mean
    if {$target - $mean <= $padding_trim_tolerance} {
        continue
    }
    set pins [dict get $tree pins]
    set net [[lindex $pins 0] getNet]
    lassign [[dict get $tree place] getLocation] x y
    insert_buffer -buffer_cell $leaf_padding_cell -load_pins [lmap iterm $pins {get_full_name [sta::db_to_sta_pin $iterm]}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_${name}_pad -net_name clock_${name}_pad
    set pad_net [[lindex $pins 0] getNet]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pad [$iterm getInst]
        }
    }
    set padded_tree [dict replace $tree pins [list [$pad findITerm A]]]
    if {abs([trim_tree $padded_tree $target] - $target) < abs($mean - $target)} {
        dict set trees $name $padded_tree
        incr fine_pads
    } else {
        foreach iterm $pins {
            move_clock_pin $iterm $net
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        estimate_parasitics -placement
    }
}
puts "cts: $fine_pads trees padded once more within the trim tolerance"
set arrivals [dict create]
dict for {name tree} $trees {
    lassign [late_arrivals [dict get $tree sinks]] mean
    dict set arrivals $name [expr {$mean - [dict get $tree lag]}]
}
puts [format "cts: %d trees from %.3f to %.3f ns against an aim of %.3f ns" \
    [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $padding_aim]
dict for {name arrival} $arrivals {
    set lag [dict get $trees $name lag]
    lassign [late_arrivals [dict get $trees $name sinks]] mean earliest latest
    puts [format "cts: tree %s at %.3f ns (%.3f to %.3f), first built %.3f ns%s" $name $mean $earliest $latest \
        [expr {[dict get $first_built $name] + $lag}] [expr {$lag > 0 ? ", with the bank lag" : ""}]]
}

# Clock the SRAMs ahead of their flops
# Each bank's four clock pins hang on a small tree of their own from the bank's root buffer: one buffer at the mouth
# of the slot and one at each column. The gate cell itself would drive the wire through the slot too slowly. The
# branch's buffers, and any delay buffers ahead of it, are sized so that the pins lead the bank's flops, those
# behind its load gates included, by the SRAM lead.
proc size_sram_branch {groups choices flops pins} {
    set best ""
    foreach combination [combinations $choices] {
        foreach group $groups master $combination {
            foreach inst $group {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        estimate_parasitics -placement
        lassign [late_arrivals $flops] flop_mean
        lassign [late_arrivals $pins] macro_mean
        set lead [expr {$flop_mean - $macro_mean}]
        if {$best eq "" || abs($lead - $::macro_clock_lead) < abs([lindex $best 0] - $::macro_clock_lead)} {
            set best [list $lead $combination]
        }
    }
    lassign $best lead combination
    foreach group $groups master $combination {
        foreach inst $group {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    estimate_parasitics -placement
    return $lead
}

# List every choice of one cell from each list
proc combinations {lists} {
    if {![llength $lists]} {
        return [list {}]
    }
    set result {}
    foreach first [lindex $lists 0] {
        foreach rest [combinations [lrange $lists 1 end]] {
            lappend result [concat [list $first] $rest]
        }
    }
    return $result
}

foreach region {bank0 bank1} {
    set root_net [dict get $roots $region]
    set pins [dict get $macro_pins $region]
    set pin_ys [lmap iterm $pins {expr {double([[$iterm getBBox] yMin]) / $dbu}}]
    set channel_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
    set mouth [trunk_buffer clock_${region}_sram $macro_root_cell $root_net]
    place_at $block $dbu $mouth $slot_x $channel_y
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
    foreach iterm [gated_sinks $root_net] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend flops $iterm
        }
    }

    # Size the branch, then add delay buffers ahead of it while each brings the lead nearer the aim
    # The column buffers keep one size, so that the four pins arrive together.
    set branch [concat [list $mouth] $column_buffers]
    set lead [size_sram_branch [list [list $mouth] $column_buffers] [list $macro_root_choices $macro_leaf_choices] $flops $pins]
    set delays {}
    while {$lead > $macro_clock_lead && [llength $delays] < $leaf_padding_rounds} {
        set sizes [lmap inst [concat $delays $branch] {[$inst getMaster] getName}]
        set mouth_input [$mouth findITerm A]
        lassign [$mouth getLocation] x y
        insert_buffer -buffer_cell $leaf_padding_cell -load_pins [list [get_full_name [sta::db_to_sta_pin $mouth_input]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_${region}_sram_delay -net_name clock_${region}_sram_delay
        set delay_net [$mouth_input getNet]
        foreach iterm [$delay_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set delay [$iterm getInst]
            }
        }
        set new_lead [size_sram_branch [list [list $delay] [list $mouth] $column_buffers] \
            [list $clock_delay_choices $macro_root_choices $macro_leaf_choices] $flops $pins]
        if {abs($new_lead - $macro_clock_lead) >= abs($lead - $macro_clock_lead)} {
            set input_net [[$delay findITerm A] getNet]
            $mouth_input disconnect
            $mouth_input connect $input_net
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            foreach inst [concat $delays $branch] master $sizes {
                $inst swapMaster [$db findMaster $master]
            }
            estimate_parasitics -placement
            break
        }
        lappend delays $delay
        set lead $new_lead
    }
    foreach inst $branch {
        $inst setPlacementStatus FIRM
        lappend trunk_cells $inst
    }
    foreach net [list $mouth_net {*}[lmap buffer $column_buffers {[$buffer findITerm X] getNet}]] {
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
    puts [format "cts: %s SRAMs from %s through %d delay buffers on %s and %s, %.3f ns ahead of the flops" $region \
        [$root_net getName] [llength $delays] [[$mouth getMaster] getName] [[[lindex $column_buffers 0] getMaster] getName] \
        $lead]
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
# legalize their buffers into them.
if {[info exists corridor_closed_after_tree] && $corridor_closed_after_tree} {
    set closed [llength [close_corridor_sites]]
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

# Delay the channel reset into its synchronizer
# In scan shift ch_rst_n reaches the synchronizer's clear pins from its port buffer, and no stage repairs hold in
# that mode, so the removal check there read -0.039 ns at the fast corner at sign-off on one layout of the release.
# One delay cell in front of both clear pins, kept from the repairs, gives it margin. The functional bound on the
# pin (6.0 ns) keeps over 5 ns of slack with it.
set reset_pins [get_pins {u_ch_reset_sync.*/RESET_B}]
if {[llength $reset_pins] != 2} {
    error "cts: [llength $reset_pins] clear pins on u_ch_reset_sync, two expected"
}
set box [[sta::sta_to_db_pin [lindex $reset_pins 0]] getBBox]
insert_buffer -buffer_cell $reset_sync_delay_cell -load_pins $reset_pins \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name reset_sync_delay -net_name reset_sync_delay
set reset_delays [lmap inst [$block getInsts] {expr {[string match reset_sync_delay* [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $reset_delays] != 1} {
    error "cts: [llength $reset_delays] reset delay cells made, one expected"
}
set_dont_touch $reset_delays
detailed_placement
estimate_parasitics -placement
puts "cts: ch_rst_n reaches u_ch_reset_sync through $reset_delays ($reset_sync_delay_cell)"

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
