# percale_enc spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the regions from the floorplan's sizes, as global placement drew them
set sizes [read_floorplan_sizes]
set block_x0 [dict get $sizes block_x0_um]
set block_x1 [dict get $sizes block_x1_um]
set channel [dict get $sizes channel_um]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
    core_x0 core_y0 core_x1 core_y1
set macro_height [expr {double([[$db findMaster $sram_master] getHeight]) / $dbu}]
set m $region_margin
set spare_regions [dict create \
    west  [list $core_x0 $core_y0 [expr {$block_x0 - $m}] $core_y1] \
    bank0 [list $block_x0 [expr {$core_y1 - $macro_height - $channel + $m}] $block_x1 [expr {$core_y1 - $macro_height - $m}]] \
    bank1 [list $block_x0 [expr {$core_y0 + $macro_height + $m}] $block_x1 [expr {$core_y0 + $macro_height + $channel - $m}]] \
    east  [list [expr {$block_x1 + $m}] $core_y0 $core_x1 $core_y1]]

# Collect the registers and their clock nets
set registers {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm D] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend registers [list $inst $x $y [$clock_pin getNet]]
}

# Median of a list of numbers
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# List the groups: a grid over each region, then the groups at named units
set groups {}
dict for {region grid} $spare_grid {
    lassign $grid columns rows
    lassign [dict get $spare_regions $region] x0 y0 x1 y1
    set index 1
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            lappend groups ${region}_$index [dict create x $x y $y mix $spare_mix]
            incr index
        }
    }
}
foreach {name group} $spare_groups {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match [dict get $group near] [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs [expr {double($x) / $dbu}]
            lappend ys [expr {double($y) / $dbu}]
        }
    }
    if {![llength $xs]} {
        error "spares: group $name is near [dict get $group near], which matches no cell"
    }
    dict set group x [median $xs]
    dict set group y [median $ys]
    lappend groups $name $group
}

# Make each group's cells and place them in rows around its point
# The rows are only a start: detailed placement legalizes the cells beside the logic already there.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set spares {}
set flops {}
set input_ties 0
set area 0.0
foreach {name group} $groups {
    set cells {}
    dict for {kind count} [dict get $group mix] {
        set master [$db findMaster [dict get $spare_cells $kind]]
        if {$master eq "NULL"} {
            error "spares: [dict get $spare_cells $kind] is not in the library"
        }
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [odb::dbInst_create $block $master spare_${name}_${kind}_$n] $kind
        }
    }
    set width 0.0
    foreach {inst kind} $cells {
        set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set rows [expr {max(1, int(ceil($width / $spare_row_width)))}]
    set x0 [expr {[dict get $group x] - $spare_row_width / 2}]
    set x $x0
    set y [expr {[dict get $group y] - $rows * $row_height / 2}]
    foreach {inst kind} $cells {
        set cell_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        if {$x + $cell_width > $x0 + $spare_row_width && $x > $x0} {
            set x $x0
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $cell_width}]
        set area [expr {$area + $cell_width * double([[$inst getMaster] getHeight]) / $dbu}]
        lappend spares $inst
        if {$kind eq "flop"} {
            lappend flops $inst $name
        }
    }

    # Tie the inputs, each reset high and every other input low
    # The inputs get ties of their own, grouped as the design's ties are, so that the spare ties stay unconnected.
    set loads [dict create hi {} lo {}]
    foreach {inst kind} $cells {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin eq "CLK"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            dict lappend loads [expr {$pin eq "RESET_B" ? "hi" : "lo"}] [list $iterm $x $y]
        }
    }
    dict for {value value_loads} $loads {
        set master [$db findMaster [dict get $spare_cells tie$value]]
        set n 0
        foreach tie_group [group_loads $value_loads $tie_fanout [expr {round($tie_distance * $dbu)}]] {
            set tie_name spare_${name}_input_tie${value}_$n
            set tie [odb::dbInst_create $block $master $tie_name]
            set net [odb::dbNet_create $block ${tie_name}_net]
            [$tie findITerm [expr {$value eq "hi" ? "L_HI" : "L_LO"}]] connect $net
            foreach load $tie_group {
                [lindex $load 0] connect $net
            }
            lassign [load_centre $tie_group] centre_x centre_y
            $tie setLocation $centre_x $centre_y
            $tie setPlacementStatus PLACED
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr input_ties
            incr n
        }
    }
    puts [format "place: spare group %s at %.1f %.1f, %d cells" $name [dict get $group x] [dict get $group y] [expr {[llength $cells] / 2}]]
}

# Clock each spare flop, so that the timer sees no unclocked register
# A flop takes the clock of the register nearest to it, so that a change that uses it stays in the domain and the
# leaf tree of the logic around it. A group may name the registers whose clock its flops take instead, as the
# sequencer's group does with the record synchronizer on the free ch_clk.
set clocks [dict create]
foreach {inst name} $flops {
    set group [dict get $groups $name]
    set net ""
    if {[dict exists $group clock]} {
        foreach register $registers {
            if {[string match [dict get $group clock] [[lindex $register 0] getName]]} {
                set net [lindex $register 3]
                break
            }
        }
        if {$net eq ""} {
            error "spares: group $name takes the clock of [dict get $group clock], which matches no register"
        }
    } else {
        lassign [$inst getLocation] x y
        set nearest ""
        foreach register $registers {
            lassign $register other other_x other_y other_net
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set net $other_net
            }
        }
    }
    [$inst findITerm CLK] connect $net
    dict incr clocks [$net getName]
}

# Keep the logic spares and the ties from repair
# The flops stay free, because a dont_touch register stops the tree builder.
foreach inst $spares {
    if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
puts [format "place: %d spare cells in %d groups, %d flops, %d input ties, %.0f um2 with the ties" \
    [llength $spares] [expr {[llength $groups] / 2}] [expr {[llength $flops] / 2}] $input_ties $area]
dict for {net count} $clocks {
    puts "place: $count spare flops on $net"
}
