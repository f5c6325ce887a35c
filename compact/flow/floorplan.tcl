# percale_enc floorplan of the compact derivative

# Settings: the derivative's, which FLOW_CONFIG names
source $::env(FLOW_CONFIG)

# Read netlist and constraints
open_stage ""
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure standard cells and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        lappend macros $inst
        set macro_width [expr {double([$master getWidth]) / $dbu}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != $macro_count} {
    error "found [llength $macros] instances of $sram_master, expected $macro_count"
}
set macro_area [expr {$macro_count * $macro_width * $macro_height}]
puts "floorplan: $cell_area um2 of standard cells, $macro_area um2 of macros"

# Size the die
# The core is the die less the ring margin, so solve (aH - 2m)(H - 2m) = area for the die height H.
# The outline is frozen on the routed design's cell area, fill and decap aside, once it is known.
if {$routed_cell_area > 0} {
    puts "floorplan: sized on the routed cell area of $routed_cell_area um2"
    set cell_area $routed_cell_area
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set a $die_aspect
set m $core_margin
set die_height [expr {((2 * $m * ($a + 1)) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set die_height [expr {ceil($die_height * 10) / 10.0}]
set die_width [expr {$a * $die_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]

# Read back the core, which the rows snap to
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Set routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lay out the macro rows
# Bank 0's row is flush with the core's north edge and bank 1's with its south edge, so that the middle band holds
# bank 0's pin channel, the corridor on the centre line and bank 1's pin channel.
set block_width [expr {2 * $macro_width + $macro_slot}]
set channel [expr {($core_height - 2 * $macro_height - $macro_corridor) / 2}]
if {$channel < 4 * $macro_halo} {
    error [format "core height %.2f um leaves no pin channel beside the macro rows" $core_height]
}
set free_width [expr {$core_width - $block_width}]
set block_x0 [expr {$core_x0 + round($west_strip_share * $free_width / $track_pitch_x) * $track_pitch_x}]
set block_x1 [expr {$block_x0 + $block_width}]
set column_x [list $block_x0 [expr {$block_x0 + $macro_width + $macro_slot}]]
set row_y [dict create bank0 [expr {$core_y1 - $macro_height}] bank1 $core_y0]
set corridor_y0 [expr {$core_y0 + $macro_height + $channel}]
set corridor_y1 [expr {$corridor_y0 + $macro_corridor}]
set west_strip [expr {$block_x0 - $core_x0}]
set east_strip [expr {$core_x1 - $block_x1}]
puts [format "floorplan: macro rows x %.2f to %.2f, channels %.2f um, corridor y %.2f to %.2f, strips %.2f and %.2f um" \
    $block_x0 $block_x1 $channel $corridor_y0 $corridor_y1 $west_strip $east_strip]

# Place the macros by bank and index
# Bank 0's macros keep their pins down (R0), bank 1's are flipped so that their pins face up (MX).
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^u_buffer[./]u_bank([01])_macro([01])[./]} $name -> bank index]} {
        error "macro $name is not named as a bank macro under u_buffer"
    }
    set orientation [expr {$bank == 0 ? "R0" : "MX"}]
    set x [lindex $column_x $index]
    set y [dict get $row_y bank$bank]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.2f %.2f %s" $name $x $y $orientation]
}

# Check that the macros lie inside the core, on the manufacturing grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}
puts "floorplan: macros inside the core, on grid and apart"

# Cut rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the corridor and the slots between the macros free of logic
# The trunk, its buffers and the bank clock gates go into the corridor later, so its blockage is hard until then.
# A slot is a closed pocket between two macros and the core edge, and holds no cells.
proc block_region {block dbu x0 y0 x1 y1} {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
block_region $block $dbu $block_x0 $corridor_y0 $block_x1 $corridor_y1
set slot_x0 [expr {$block_x0 + $macro_width}]
set slot_x1 [expr {$slot_x0 + $macro_slot}]
dict for {row y} $row_y {
    block_region $block $dbu $slot_x0 $y $slot_x1 [expr {$y + $macro_height}]
}

# Read release 1.1's pins by side, in their order along each edge
lassign $pin_order_die order_width order_height
set sides [dict create west {} east {} south {} north {}]
set source [open $pin_order_script]
foreach line [split [read $source] \n] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
            $line -> name layer x y size_x size_y]} {
        continue
    }
    if {$x <= 1.0} {
        dict lappend sides west [list $name $layer $y $size_x $size_y]
    } elseif {$x >= $order_width - 1.0} {
        dict lappend sides east [list $name $layer $y $size_x $size_y]
    } elseif {$y <= 1.0} {
        dict lappend sides south [list $name $layer $x $size_x $size_y]
    } else {
        dict lappend sides north [list $name $layer $x $size_x $size_y]
    }
}
close $source

# Check that every signal port has a place in that order
set ordered {}
dict for {side pins} $sides {
    lappend ordered {*}[lmap pin $pins {lindex $pin 0}]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered} {
        error "floorplan: port [$bterm getName] has no side in $pin_order_script"
    }
}

# Find the share of its edge that a pin keeps to
proc pin_band {name} {
    foreach {pattern band} $::pin_bands {
        if {[string match $pattern $name]} {
            return $band
        }
    }
    return {0.0 1.0}
}

# Place each side's pins at the same share of the shorter edge
# Each place is scaled, snapped to a routing track and pushed along until it keeps the pin pitch from the pin before
# and lies inside its band, then pulled back from the band's and the edge's far end, so that the order stays as it was.
set placed 0
dict for {side pins} $sides {
    if {![llength $pins]} {
        continue
    }
    if {$side in {west east}} {
        set scale [expr {$die_height / $order_height}]
        set track $track_pitch_y
        set pitch $pin_pitch_east_west
        set length $die_height
    } else {
        set scale [expr {$die_width / $order_width}]
        set track $track_pitch_x
        set pitch $pin_pitch_south
        set length $die_width
    }
    set pins [lsort -real -index 2 $pins]
    set places {}
    set previous -1e9
    foreach pin $pins {
        lassign [pin_band [lindex $pin 0]] low high
        set along [expr {round([lindex $pin 2] * $scale / $track) * $track}]
        set along [expr {max($along, $previous + $pitch, ceil($low * $length / $track) * $track)}]
        lappend places $along
        set previous $along
    }
    set limit [expr {$length - $pitch}]
    for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
        lassign [pin_band [lindex $pins $index 0]] low high
        set along [expr {min([lindex $places $index], $limit, floor($high * $length / $track) * $track)}]
        lset places $index $along
        set limit [expr {$along - $pitch}]
    }
    foreach pin $pins along $places {
        lassign $pin name layer - size_x size_y
        set depth [expr {$side in {west east} ? $size_x / 2 : $size_y / 2}]
        switch $side {
            west  { set location [list $depth $along] }
            east  { set location [list [expr {$die_width - $depth}] $along] }
            south { set location [list $along $depth] }
            north { set location [list $along [expr {$die_height - $depth}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
        incr placed
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um, in release 1.1's order" \
        [llength $pins] $side [lindex $places 0] [lindex $places end]]
}
puts "floorplan: $placed pins placed"

# Save the checkpoint and the sizes that the later stages and the floorplan check read
write_db $build_dir/floorplan.odb
set summary [open $build_dir/floorplan.txt w]
puts $summary "cell_area_um2 $cell_area"
puts $summary "macro_area_um2 $macro_area"
puts $summary "die_width_um $die_width"
puts $summary "die_height_um $die_height"
puts $summary "block_x0_um $block_x0"
puts $summary "block_x1_um $block_x1"
puts $summary "channel_um $channel"
puts $summary "corridor_y0_um $corridor_y0"
puts $summary "corridor_y1_um $corridor_y1"
puts $summary "west_strip_um $west_strip"
puts $summary "east_strip_um $east_strip"
close $summary
puts "floorplan: done"
