# percale_enc tie sharing

# Manhattan distance between two points, in database units
proc manhattan {x0 y0 x1 y1} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Centre of a group of loads, each given as {iterm x y}
proc load_centre {group} {
    set x 0.0
    set y 0.0
    foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]]
}

# Split a list of loads into groups of neighbours
# A group takes the first pending load in x order and its nearest pending neighbours, up to limit loads, and then
# gives up its farthest loads until every one lies within distance of the group's centre.
proc group_loads {loads limit distance} {
    set pending [lsort -real -index 1 [lsort -real -index 2 $loads]]
    set groups {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] seed seed_x seed_y
        set near {}
        foreach load $pending {
            lassign $load iterm x y
            set gap [manhattan $x $y $seed_x $seed_y]
            if {$gap <= 2 * $distance} {
                lappend near [list $gap $load]
            }
        }
        set group [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$limit - 1}]] {lindex $entry 1}]

        # Trim the farthest loads, never the seed
        while {[llength $group] > 1} {
            lassign [load_centre $group] centre_x centre_y
            set farthest 0
            set worst -1
            for {set i 1} {$i < [llength $group]} {incr i} {
                lassign [lindex $group $i] iterm x y
                set gap [manhattan $x $y $centre_x $centre_y]
                if {$gap > $worst} {
                    set worst $gap
                    set farthest $i
                }
            }
            if {$worst <= $distance} {
                break
            }
            set group [lreplace $group $farthest $farthest]
        }

        lappend groups $group
        set taken [lmap load $group {lindex $load 0}]
        set pending [lmap load $pending {
            if {[lindex $load 0] in $taken} continue
            set load
        }]
    }
    return $groups
}

# Share tie cells among neighbouring loads
# Repair gives every constant input its own tie cell. Here the loads of each kind of tie are grouped by place,
# each group keeps the tie cell that already serves most of it, and that cell moves to the group's centre.
# The ties and their nets are kept from later repairs, which would split them again.
proc share_ties {stage} {
    global tie_cells tie_fanout tie_distance
    set prefix [lindex [split $stage _] 0]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set distance [expr {round($tie_distance * $dbu)}]

    # Collect the tie cells and their loads by master
    # A tie that drives a port is left alone. The dont_touch marks of an earlier call are cleared, because the
    # database refuses to disconnect a pin from a dont_touch net.
    set ties [dict create]
    set loads [dict create]
    set tie_of [dict create]
    set before 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $tie_cells} {
            continue
        }
        incr before
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        dict lappend ties $master $inst
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            dict lappend loads $master [list $iterm $x $y]
            dict set tie_of $iterm $inst
        }
    }

    # Give each group one tie cell at its centre
    set kept {}
    set created 0
    set moved 0
    set worst 0
    set largest 0
    dict for {master master_loads} $loads {
        set cell [$db findMaster $master]
        set output_name ""
        foreach mterm [$cell getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                set output_name [$mterm getName]
            }
        }
        foreach group [group_loads $master_loads $tie_fanout $distance] {
            lassign [load_centre $group] centre_x centre_y
            set largest [expr {max($largest, [llength $group])}]

            # Keep the free tie that serves most of the group
            set votes [dict create]
            foreach load $group {
                set inst [dict get $tie_of [lindex $load 0]]
                if {$inst ni $kept} {
                    dict incr votes $inst
                }
            }
            if {[dict size $votes]} {
                set tie [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
            } else {
                # The net takes a name of its own, since a netlist reader refuses a cell and a net of one name
                set tie [odb::dbInst_create $block $cell tie_${stage}_$created]
                set tie_net [odb::dbNet_create $block tie_${stage}_${created}_net]
                [$tie findITerm $output_name] connect $tie_net
                incr created
            }
            lappend kept $tie
            set net [[$tie findITerm $output_name] getNet]

            # Connect the group to the kept tie
            foreach load $group {
                lassign $load iterm x y
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                    incr moved
                }
                set worst [expr {max($worst, [manhattan $x $y $centre_x $centre_y])}]
            }

            # Place the tie at the centre, to be legalized by the next placement step
            set width [[$tie getMaster] getWidth]
            set height [[$tie getMaster] getHeight]
            $tie setLocation [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}]
            $tie setPlacementStatus PLACED
        }
    }

    # Remove the ties left without loads
    set removed 0
    dict for {master insts} $ties {
        foreach inst $insts {
            if {$inst in $kept} {
                continue
            }
            set nets [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                $iterm getNet
            }]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    # Keep the shared ties whole
    foreach tie $kept {
        $tie setDoNotTouch 1
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    set after [expr {$before - $removed + $created}]
    puts [format "%s: ties shared, %d tie cells to %d, %d loads moved, at most %d loads and %.1f um from the centre" \
        $prefix $before $after $moved $largest [expr {double($worst) / $dbu}]]
    return $after
}

# Print the tie count, the largest fanout and the farthest load from its tie cell
proc report_ties {stage} {
    global tie_cells
    set prefix [lindex [split $stage _] 0]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set largest 0
    set farthest 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $tie_cells} {
            continue
        }
        incr count
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found tie_x tie_y
            set loads 0
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                incr loads
                lassign [$load getAvgXY] found x y
                set farthest [expr {max($farthest, [manhattan $x $y $tie_x $tie_y])}]
            }
            set largest [expr {max($largest, $loads)}]
        }
    }
    puts [format "%s: %s %d tie cells, at most %d loads, farthest load %.1f um from its tie" \
        $prefix $stage $count $largest [expr {double($farthest) / $dbu}]]
}
