# percale_enc global placement of the low-power grade

# Settings: the release's, which FLOW_CONFIG names
source $::env(FLOW_CONFIG)

open_stage $build_dir/pdn.odb
read_sdc $sdc_func

# Check the constraints before placing
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Read the core and the floorplan's sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sizes [read_floorplan_sizes]
set block_x0 [dict get $sizes block_x0_um]
set block_x1 [dict get $sizes block_x1_um]
set channel [dict get $sizes channel_um]
set centre_y [expr {([dict get $sizes corridor_y0_um] + [dict get $sizes corridor_y1_um]) / 2}]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
    core_x0 core_y0 core_x1 core_y1
set macro_height [expr {double([[[ord::get_db] findMaster $sram_master] getHeight]) / $dbu}]

# Label the registers and macros of each unit with its region
array set region_of {}
set seeds 0
foreach inst [$block getInsts] {
    dict for {name patterns} $placement_regions {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set region_of($inst) $name
                incr seeds
                break
            }
        }
        if {[info exists region_of($inst)]} {
            break
        }
    }
}
puts "place: $seeds registers and macros named by unit"

# Collect the signal nets that tie cells to their neighbours
# Clock, supply and wide nets (resets, enables) say nothing about where a cell belongs, so they are left out.
array set nets_of {}
array set members {}
set port_region [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set insts [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    if {[llength $insts] < 2 || [llength $insts] > $label_fanout_limit} {
        continue
    }
    set members($net) $insts
    foreach inst $insts {
        lappend nets_of($inst) $net
    }
    foreach bterm [$net getBTerms] {
        foreach {name patterns} $port_regions {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    dict set port_region $net $name
                }
            }
        }
    }
}

# Spread the labels to the unnamed logic
# Each round, a cell takes the region that most of its labelled neighbours have, each net counting once,
# until no cell changes. A port counts for the side that it is placed on.
set unlabelled [lmap inst [$block getInsts] {
    if {[info exists region_of($inst)] || [[$inst getMaster] isBlock] || ![info exists nets_of($inst)]} continue
    set inst
}]
for {set round 0} {[llength $unlabelled] && $round < 100} {incr round} {
    set found {}
    set left {}
    foreach inst $unlabelled {
        set votes [dict create]
        foreach net $nets_of($inst) {
            set weight [expr {1000 / [llength $members($net)]}]
            if {[dict exists $port_region $net]} {
                dict incr votes [dict get $port_region $net] 1000
            }
            foreach other $members($net) {
                if {[info exists region_of($other)]} {
                    dict incr votes $region_of($other) $weight
                }
            }
        }
        if {[dict size $votes]} {
            lappend found $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
        } else {
            lappend left $inst
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {inst name} $found {
        set region_of($inst) $name
    }
    set unlabelled $left
}
puts "place: logic labelled in $round rounds, [llength $unlabelled] cells left to the west strip"
foreach inst $unlabelled {
    set region_of($inst) west
}

# Guide each unit into its region for global placement
# Every standard cell belongs to a region, so the regions cover the core. They are removed after global placement,
# and later buffers and legalization are free of them.
set m $region_margin
set region_boxes [dict create \
    west  [list $core_x0 $core_y0 [expr {$block_x0 - $m}] $core_y1] \
    bank0 [list $block_x0 [expr {$core_y1 - $macro_height - $channel + $m}] $block_x1 [expr {$core_y1 - $macro_height - $m}]] \
    bank1 [list $block_x0 [expr {$core_y0 + $macro_height + $m}] $block_x1 [expr {$core_y0 + $macro_height + $channel - $m}]] \
    east  [list [expr {$block_x1 + $m}] $core_y0 $core_x1 $core_y1]]
set groups [dict create]
set regions {}
dict for {name box} $region_boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    dict set groups $name [odb::dbGroup_create $region $name]
    lappend regions $region
}
array set region_area {west 0 bank0 0 bank1 0 east 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![info exists region_of($inst)]} {
        continue
    }
    [dict get $groups $region_of($inst)] addInst $inst
    set region_area($region_of($inst)) [expr {$region_area($region_of($inst)) \
        + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {name box} $region_boxes {
    lassign $box x0 y0 x1 y1
    puts [format "place: region %s x %.1f to %.1f, y %.1f to %.1f, cells %.0f um2, %.1f%% of its area" $name $x0 $x1 $y0 $y1 \
        $region_area($name) [expr {100 * $region_area($name) / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Keep room for the trunk at the clock pin and at both corridor mouths
# The blockages are soft, so the placer leaves the room free and the trunk cells are legalized into it later.
set half [expr {$trunk_keepout_height / 2}]
foreach x0 [list $core_x0 [expr {$block_x0 - $trunk_keepout_width}] $block_x1] {
    set keepout [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round(($centre_y - $half) * $dbu)}] \
        [expr {round(($x0 + $trunk_keepout_width) * $dbu)}] [expr {round(($centre_y + $half) * $dbu)}]]
    $keepout setSoft
}

# Place for timing and routes
global_placement -timing_driven -routability_driven -keep_resize_below_overflow $place_keep_overflow -density $place_density -random_seed $place_seed
puts "place: global placement done"

# Release the cells from the regions
foreach group [dict values $groups] {
    odb::dbGroup_destroy $group
}
foreach region $regions {
    odb::dbRegion_destroy $region
}

# Move the channel clock's load gates to the roots of their regional trees
# A load gate drives its group's own tree, so it stands where its regional gate's clock leaves the trunk: the west
# mouth for the LDC encoders, the east mouth for the frame builder, and the slot's end in each bank's channel.
# Each gate's enable register is moved beside it, so that the enable's long wire lies ahead of the register and
# the register to gate path stays short. Buffers that placement put between them go. Both cells are legalized with
# the rest at detailed placement.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set west_x [expr {$block_x0 - $gate_mouth_offset}]
set east_x [expr {$block_x1 + $gate_mouth_offset}]
set slot_x [expr {($block_x0 + $block_x1) / 2}]
set bank0_y [expr {$core_y1 - $macro_height - $channel + $load_gate_slot_offset}]
set bank1_y [expr {$core_y0 + $macro_height + $channel - $load_gate_slot_offset}]
set anchors [dict create \
    ldc   [list [expr {$west_x - $load_gate_mouth_offset}] $centre_y -1] \
    frame [list [expr {$east_x + $load_gate_mouth_offset}] $centre_y 1] \
    bank0 [list $slot_x $bank0_y 1] \
    bank1 [list $slot_x $bank1_y -1]]

# Remove a chain of buffers that drives nothing any more, from its last net back
proc remove_dead_buffers {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}

set placed [dict create]
foreach gate [load_gates $block] {
    lassign $gate inst region
    lassign [dict get $anchors $region] anchor_x anchor_y side
    set index [dict size [dict filter $placed value $region]]
    dict set placed $inst $region
    if {[string match bank* $region]} {
        set x [expr {$anchor_x + ($index - 0.5) * $load_gate_pitch}]
        set y [expr {$anchor_y + $side * $row_height}]
    } else {
        set x [expr {$anchor_x + $side * ($index % 2) * $load_gate_pitch}]
        set y [expr {$anchor_y + (($index / 2) - 2) * 2 * $row_height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set enable [load_gate_enable $inst]
    set enable_net [[$enable findITerm Q] getNet]
    set gate_pin [$inst findITerm GATE]
    set old_net [$gate_pin getNet]
    if {$old_net ne $enable_net} {
        $gate_pin disconnect
        $gate_pin connect $enable_net
        remove_dead_buffers $old_net
    }
    set flop_width [expr {double([[$enable getMaster] getWidth]) / $dbu}]
    $enable setLocation [expr {round(($x - $flop_width - 1.0) * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "place: %s at %.1f %.1f, enable %s beside it" [$inst getName] $x $y [$enable getName]]
}
puts "place: [dict size $placed] load gates moved to their regional roots"

# Move each stream entry gate to the middle of its registers
# The entry gates hang near the fabric clock's root, and the wire from there runs ahead of the gate, so that its
# group's tree stays short and the fabric registers' mean clock arrival, which the fabric port budgets count from,
# stays early.
set entry_gates 0
foreach iterm [[$block findNet fab_clk] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr entry_gates
}
puts "place: $entry_gates entry gates moved to the middle of their registers"

# Move each port's reset synchronizer beside its pin
# The fabric reset is bounded on its way into the channel clock's synchronizer, and its budget counts from the
# fabric registers' mean clock arrival, which the entry gates put later, so the synchronizer stands at the pin.
foreach {port pattern} $port_synchronizers {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {max([$pin_box xMin], round($core_x0 * $dbu))}]
    set y [expr {min(max([$pin_box yMin], round($core_y0 * $dbu)), round($core_y1 * $dbu))}]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst setLocation $x $y
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            puts "place: [$inst getName] beside $port"
        }
    }
}

# Buffer the ports, then repair slew, load and fanout
# Buffer the ports, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design
run_hook repair_ports
puts "place: design repaired"

# Drive each reset synchronizer's first stage from its port through a buffer of its own
# Left in the port's fanout tree, the first stage can end behind a chain of repeaters that eats its budget.
foreach {port pattern} $port_synchronizers {
    set port_net [[$block findBTerm $port] getNet]
    set first_stages {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $synchronizer_first_stage [$inst getName]]} {
            lappend first_stages $inst
        }
    }
    foreach inst $first_stages {
        set data_pin [$inst findITerm D]
        set old_net [$data_pin getNet]
        $data_pin disconnect
        remove_dead_buffers $old_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] port_sync_buffer_$port]
        set net [odb::dbNet_create $block port_sync_$port]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $net
        $data_pin connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        puts "place: [$inst getName] driven from $port through [$buffer getName]"
    }
}

report_stage place_global

write_db $build_dir/place_global.odb
puts "place: global done"
