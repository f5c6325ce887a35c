# percale_enc global placement

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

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

# Buffer the ports, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design
run_hook repair_ports
puts "place: design repaired"

report_stage place_global

write_db $build_dir/place_global.odb
puts "place: global done"
