# percale_enc floorplan

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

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

# Lay out the macro block
# Each bank's two macro rows face each other across its pin channel, and the banks' backs meet at the corridor.
set block_width [expr {2 * $macro_width + $macro_slot}]
set channel [expr {($core_height - 4 * $macro_height - $macro_corridor) / 2}]
if {$channel < 4 * $macro_halo} {
    error [format "core height %.2f um leaves no pin channel between the macro rows" $core_height]
}
set free_width [expr {$core_width - $block_width}]
set block_x0 [expr {$core_x0 + round($west_strip_share * $free_width / $track_pitch_x) * $track_pitch_x}]
set block_x1 [expr {$block_x0 + $block_width}]
set column_x [list $block_x0 [expr {$block_x0 + $macro_width + $macro_slot}]]
set row_y [dict create \
    bank0_upper [expr {$core_y1 - $macro_height}] \
    bank0_lower [expr {$core_y1 - 2 * $macro_height - $channel}] \
    bank1_upper [expr {$core_y0 + $macro_height + $channel}] \
    bank1_lower $core_y0]
set corridor_y0 [expr {$core_y0 + 2 * $macro_height + $channel}]
set corridor_y1 [expr {$corridor_y0 + $macro_corridor}]
puts [format "floorplan: macro block x %.2f to %.2f, channels %.2f um, corridor y %.2f to %.2f" \
    $block_x0 $block_x1 $channel $corridor_y0 $corridor_y1]

# Place the macros by bank and index
# Macros 0 and 1 take the upper row (pins down), 2 and 3 the lower row, flipped so that their pins face up.
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^u_buffer[./]u_bank([01])_macro([0-3])[./]} $name -> bank index]} {
        error "macro $name is not named as a bank macro under u_buffer"
    }
    if {$index < 2} {
        set row bank${bank}_upper
        set orientation R0
    } else {
        set row bank${bank}_lower
        set orientation MX
    }
    set x [lindex $column_x [expr {$index % 2}]]
    set y [dict get $row_y $row]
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

# Keep the corridor and the column slot free of logic
# The trunk, its buffers and the bank clock gates go there later, so the blockages are hard until then.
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

# Collect port names by pattern
proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# A grade's settings may name a script that places every pin where an earlier release put it (pin_script)
if {[info exists pin_script] && $pin_script ne ""} {
    puts "floorplan: pins from $pin_script"
    source $pin_script
} else {
    # Place the channel clock at the middle of the west edge
    place_pin -pin_name ch_clk -layer $pin_layer_east_west -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

    # Constrain the other pins by side
    set third [expr {$die_height / 3}]
    set_io_pin_constraint -region left:[expr {2 * $third}]-$die_height -pin_names [port_names $block {ahb_* }]
    set_io_pin_constraint -region left:0-$third -pin_names [port_names $block {s_axis_*}]
    set_io_pin_constraint -region left:$third-[expr {2 * $third}] -pin_names [port_names $block {fab_clk ch_rst_n fab_rst_n irq}]
    set_io_pin_constraint -region right:[expr {$die_height / 2 - 40}]-[expr {$die_height / 2 + 40}] -pin_names [port_names $block {chan_*}]
    set_io_pin_constraint -region bottom:* -pin_names [port_names $block {scan_* test_mode}]
    place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_south
}

# Save the checkpoint and the sizes that the floorplan check reads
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
close $summary
puts "floorplan: done"
