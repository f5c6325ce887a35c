# percale_enc engineering change on the routed layout

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

set change_list $::env(CHANGE_LIST)
set change_dir $::env(CHANGE_DIR)
file mkdir $change_dir

open_stage $build_dir/final.odb
set ::clock_tree_built 1

# Read the start's constraints where the release's own name cells that the change creates (change_start_sdc)
read_sdc [expr {[info exists change_start_sdc] ? $change_start_sdc : $sdc_func}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the change list
# Each line is a Tcl list: cell, net, connect, rewire, remove or keep, as the derivation writes them.
set cells {}
set nets {}
set connects {}
set rewires {}
set removals {}
set kept {}
set list_file [open $change_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set entry [lindex $line 0]
    switch -- [lindex $entry 0] {
        cell    { lappend cells [lrange $entry 1 end] }
        net     { lappend nets [lrange $entry 1 end] }
        connect { lappend connects [lrange $entry 1 end] }
        rewire  { lappend rewires [lrange $entry 1 end] }
        remove  { lappend removals [lrange $entry 1 end] }
        keep    { lappend kept [lrange $entry 1 end] }
        default { error "change: unknown entry '$entry' in $change_list" }
    }
}
close $list_file
puts "change: [llength $cells] cells, [llength $nets] nets, [llength $connects] connections,\
    [llength $rewires] rewires, [llength $removals] removals from $change_list"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "change: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "change: no net $name"
    }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Nets whose wires must be routed again
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

global_route -start_incremental

# Remove the start cells that the change leaves without loads
set freed {}
foreach removal $removals {
    lassign $removal name reason
    set inst [find_inst $name]
    set box [$inst getBBox]
    lappend freed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
            touch $net
        }
    }
    puts "change: remove $name ([[$inst getMaster] getName]): $reason"
    odb::dbInst_destroy $inst
}

# Create the new nets and cells
foreach entry $nets {
    lassign $entry name reason
    if {[$block findNet $name] ne "NULL"} {
        error "change: net $name exists already"
    }
    odb::dbNet_create $block $name
}
set new_insts {}
foreach entry $cells {
    lassign $entry name master_name x y reason
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "change: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "change: instance $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts [list $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# Connect the new cells' pins
foreach entry $connects {
    lassign $entry inst_name pin net_name
    set net [find_net $net_name]
    [find_iterm [find_inst $inst_name] $pin] connect $net
    touch $net
}

# Move the changed endpoints and the scan successors to their new nets
foreach entry $rewires {
    lassign $entry inst_name pin old_name new_name reason
    set old [find_net $old_name]
    set new [find_net $new_name]
    if {$inst_name eq "port"} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [$bterm getNet] ne $old} {
            error "change: port $pin is not on $old_name"
        }
        $bterm disconnect
        $bterm connect $new
    } else {
        set iterm [find_iterm [find_inst $inst_name] $pin]
        if {[$iterm getNet] ne $old} {
            error "change: $inst_name/$pin is not on $old_name"
        }
        $iterm disconnect
        $iterm connect $new
    }
    touch $old
    touch $new
}

# Keep the revision ties as they are
foreach entry $kept {
    lassign $entry name reason
    set inst [find_inst $name]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# Map each row's fill
# A new cell goes into the nearest run of sites that only fill covers, or that a removed cell left, so that no
# placed cell moves and no cell lands where the flow left sites empty on purpose. The fill under it is removed,
# and the rest of each opened run is filled again.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$row getOrient]]
}
set first_site [[lindex [dict get $rows [lindex [dict keys $rows] 0]] 0] getSite]
set row_height [$first_site getHeight]
set site_width [$first_site getWidth]

set spaces [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend spaces [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set opened {}
foreach box $freed {
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        dict lappend spaces $y [list $x0 $x1 NULL]
        lappend opened [list $y $x0 $x1]
    }
}
set placed_new {}

# Find the run of spaces in a row nearest to x that holds width, and the spot in it
proc free_spot {y x width} {
    if {![dict exists $::spaces $y]} {
        return ""
    }
    set best ""
    set run_x0 ""
    set run_x1 ""
    foreach space [concat [lsort -integer -index 0 [dict get $::spaces $y]] [list {-1 -1 END}]] {
        lassign $space x0 x1
        if {$run_x0 ne "" && $x0 == $run_x1} {
            set run_x1 $x1
            continue
        }
        if {$run_x0 ne "" && $run_x1 - $run_x0 >= $width} {
            set want [expr {$run_x0 + round(double($x - $run_x0) / $::site_width) * $::site_width}]
            set spot [expr {min(max($want, $run_x0), $run_x1 - $width)}]
            if {$best eq "" || abs($spot - $x) < abs($best - $x)} {
                set best $spot
            }
        }
        set run_x0 $x0
        set run_x1 $x1
    }
    return $best
}

# Place a new cell as close to x y as the rows allow
proc place_cell {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row_y [dict keys $::rows] {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > 40 * $::row_height || ($best ne "" && $dy >= [lindex $best 0])} {
            continue
        }
        set spot [free_spot $row_y $x $width]
        if {$spot eq ""} {
            continue
        }
        set cost [expr {abs($spot - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $spot $row_y]
        }
    }
    if {$best eq ""} {
        error "change: no room for [$inst getName] near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    lassign $best cost spot row_y
    set x1 [expr {$spot + $width}]

    # Take the spaces under the cell, removing their fill
    set left {}
    foreach space [dict get $::spaces $row_y] {
        lassign $space s0 s1 filler
        if {$s0 < $x1 && $s1 > $spot} {
            lappend ::opened [list $row_y $s0 $s1]
            if {$filler ne "NULL"} {
                odb::dbInst_destroy $filler
            }
            if {$s0 < $spot} {
                lappend left [list $s0 $spot NULL]
            }
            if {$s1 > $x1} {
                lappend left [list $x1 $s1 NULL]
            }
            continue
        }
        lappend left $space
    }
    dict set ::spaces $row_y $left
    lassign [dict get $::rows $row_y] row row_x0 row_x1 orient
    $inst setOrient $orient
    $inst setLocation $spot $row_y
    $inst setPlacementStatus PLACED
    lappend ::placed_new [list $row_y $spot $x1]
    puts [format "change: place %s (%s) at %.2f %.2f, %.1f um from its position" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($spot) / $::dbu}] [expr {double($row_y) / $::dbu}] \
        [expr {double($cost) / $::dbu}]]
}

# Fill what is left of the opened runs, and keep the new fill as space for later rounds
set fill_masters [lmap name $fill_cells {$db findMaster $name}]
set fill_count 0
proc refill {} {
    set filled [dict create]
    set gaps [lsort -unique $::opened]
    foreach gap $gaps {
        lassign $gap row_y gap_x0 gap_x1
        set spans {}
        foreach cell $::placed_new {
            lassign $cell y c0 c1
            if {$y == $row_y && $c0 < $gap_x1 && $c1 > $gap_x0} {
                lappend spans [list $c0 $c1]
            }
        }
        if {[dict exists $filled $row_y]} {
            foreach span [dict get $filled $row_y] {
                lassign $span c0 c1
                if {$c0 < $gap_x1 && $c1 > $gap_x0} {
                    lappend spans $span
                }
            }
        }
        set x $gap_x0
        set left {}
        foreach space [dict get $::spaces $row_y] {
            lassign $space s0 s1 filler
            if {$filler eq "NULL" && $s0 >= $gap_x0 && $s1 <= $gap_x1} {
                continue
            }
            lappend left $space
        }
        foreach span [concat [lsort -integer -index 0 $spans] [list [list $gap_x1 $gap_x1]]] {
            lassign $span o0 o1
            while {$x < $o0} {
                foreach master $::fill_masters {
                    if {$x + [$master getWidth] <= $o0} {
                        break
                    }
                }
                set filler [odb::dbInst_create $::block $master FILLER_ECO_$::fill_count]
                incr ::fill_count
                lassign [dict get $::rows $row_y] row row_x0 row_x1 orient
                $filler setOrient $orient
                $filler setLocation $x $row_y
                $filler setPlacementStatus PLACED
                set x1 [expr {$x + [$master getWidth]}]
                dict lappend filled $row_y [list $x $x1]
                lappend left [list $x $x1 $filler]
                set x $x1
            }
            set x [expr {max($x, $o1)}]
        }
        dict set ::spaces $row_y $left
    }
    set ::opened {}
    puts "change: fill put back into [llength $gaps] opened runs, $::fill_count fill cells so far"
}

# Place the new cells of the list
foreach entry $new_insts {
    lassign $entry inst x y
    place_cell $inst $x $y
}

# Put a tie of the other value beside each kept tie
# A later change of a kept tie's value moves its net to that spare, on metal and vias alone.
foreach entry $kept {
    set tie [find_inst [lindex $entry 0]]
    set other [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    lassign [$tie getLocation] x0 y0
    set spare [odb::dbInst_create $block [$db findMaster $other] [$tie getName]_spare]
    place_cell $spare $x0 $y0
    $spare setDoNotTouch 1
    lassign [$spare getLocation] x1 y1
    puts [format "change: %s (%s) has the spare %s (%s) %.1f um away" [$tie getName] [[$tie getMaster] getName] \
        [$spare getName] $other [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
}
refill

# Tie the new cells to the supplies
global_connect

# Read the release's own constraints, now that every cell they name exists
if {[info exists change_start_sdc]} {
    read_sdc $sdc_func
}

# Route the new and changed nets again, and nothing else
proc route_touched {round} {
    set rerouted 0
    dict for {name net} $::touched {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "change: round $round, $rerouted nets to route"

    # Route them globally, which stops on any overflow since congestion is not allowed
    global_route -end_incremental
    puts "change: round $round, global route of the touched nets ended without overflow"
    check_placement -verbose
    detailed_route -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] \
        -output_drc $::change_dir/change_drc_$round.rpt -verbose 1
    set ::touched [dict create]
}

# Extract the routed wires as sign-off does, and give each corner its scaled copy
# Sign-off's extractor runs on the DEF in a session of its own, since it cannot read this database.
proc read_signoff_parasitics {round} {
    set stem $::change_dir/change_$round
    write_def $stem.def
    exec -ignorestderr env CHANGE_DEF=$stem.def CHANGE_SPEF=$stem.spef PDK_ROOT=$::env(PDK_ROOT) BUILD_DIR=$::build_dir \
        {*}$::env(EXTRACTOR) [file join $::project_dir flow change_extract.tcl] >& $stem.spef.log
    file delete $stem.def
    set file [open $stem.spef]
    set text [read $file]
    close $file
    dict for {corner scale} $::corner_capacitance_scale {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "change: $stem.spef gives capacitance in another unit"
        }
        set file [open $stem.$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $stem.$corner.spef
    }
}

# Count what misses on the extracted wires, the test controls free for the limits
proc change_misses {} {
    set misses [dict create]
    foreach corner [dict keys $::corner_libs] {
        set scene [sta::find_scene $corner]
        dict set misses setup_$corner [expr {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $::setup_margin}]
        dict set misses hold_$corner [expr {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0}]
    }
    unset_case_analysis [get_ports $::case_ports]
    dict set misses slew [sta::max_slew_violation_count]
    dict set misses capacitance [sta::max_capacitance_violation_count]
    dict set misses fanout [sta::max_fanout_violation_count]
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $::change_dir/change_limits.rpt
    read_sdc $::sdc_func
    return $misses
}

# Repair on sign-off's extraction, confined to the change
# Every start cell and every net that the change does not touch is kept, so that repair can only buffer the
# change's own nets. Its new cells are placed like the list's, and their nets routed again.
set change_nets [dict keys $touched]
set repair_cells {}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
for {set round 1} {1} {incr round} {
    route_touched $round
    read_signoff_parasitics $round
    set misses [change_misses]
    puts "change: round $round, sign-off's extraction, [join [lmap {name count} $misses {format "%s %d" $name $count}] {, }]"
    foreach corner [dict keys $corner_libs] {
        set scene [sta::find_scene $corner]
        puts [format "change: round %d, %s setup WNS %.3f ns, hold WNS %.3f ns" $round $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
        puts "change: nothing to repair"
        break
    }
    if {$round > 3} {
        error "change: misses left after three rounds of repair"
    }

    global_route -start_incremental
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net getName] ni $change_nets && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    set kept_insts {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept_insts $inst
        }
    }
    set known [dict create]
    foreach inst [$block getInsts] {
        dict set known [$inst getName] 1
    }
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }
    foreach inst $kept_insts {
        $inst setDoNotTouch 0
    }

    # Place what repair added, and route its nets
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $known $name] || [[$inst getMaster] isFiller]} {
            continue
        }
        lappend repair_cells $name
        lassign [$inst getLocation] x y
        place_cell $inst $x $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
                touch $net
                lappend change_nets [$net getName]
            }
        }
    }
    refill
    global_connect
    puts "change: round $round repair added [llength $repair_cells] cells so far"
}

# Report cells that changed size
set resized 0
dict for {name master} $masters_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        puts "change: resized $name from $master to [[$inst getMaster] getName]"
        incr resized
    }
}
puts "change: $resized cells resized, [llength $repair_cells] cells added by repair: $repair_cells"
report_checks -path_delay max -group_path_count 20 -format end > $change_dir/change.timing.rpt
report_checks -path_delay min -group_path_count 20 -format end > $change_dir/change.hold.rpt

# Check the result
detailed_route -check_only -output_drc $change_dir/change_drc_check.rpt
set report [open $change_dir/change_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $change_dir/change_antennas.rpt]
set wiring [check_wiring]
puts "change: $violations router violations, $antennas antenna violations, $wiring wiring faults"
if {$violations || $antennas || $wiring} {
    error "change: the routed change is not clean"
}

# Report the clock sinks that the change adds
foreach entry $cells {
    set inst [$block findInst [lindex $entry 0]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    puts "change: [$inst getName] clocked by [$net getName] from $driver, $sinks sinks on that net"
}

# List the scan chains as the database now stitches them
# Each chain is followed from its scan_in port through the scan data pins to its scan_out port, across the
# buffers, inverters and delay cells that repair put on the shift paths.
proc scan_reach {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list scan $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set domains [dict create]
set start_chains [open $build_dir/scan_chains.txt]
foreach line [split [read $start_chains] \n] {
    if {[lindex $line 0] eq "chain"} {
        dict set domains [lindex $line 1] [lindex $line 2]
    }
}
close $start_chains
set chains [open $change_dir/scan_chains.txt w]
foreach index [lsort -integer [dict keys $domains]] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set next [lsearch -all -inline -index 0 [scan_reach $net] scan]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "change: scan net [$net getName] reaches [llength $next] scan inputs"
        }
        set inst [lindex $next 0 1]
        lappend chain [$inst getName]
        if {[llength $chain] > 100000} {
            error "change: chain $index does not end"
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {[list port "scan_out\[$index\]"] ni [scan_reach $net]} {
        error "change: chain $index does not end at scan_out\[$index\]"
    }
    puts $chains "chain $index [dict get $domains $index] [llength $chain] $chain"
    puts "change: chain $index on [dict get $domains $index], [llength $chain] registers"
}
close $chains

# Write the changed layout
write_db $change_dir/final.odb
write_def $change_dir/final.def
write_verilog $change_dir/final.v
puts "change: netlist, DEF and checkpoint written"

# Merge the GDS and draw the layout
set stream_script [file join $project_dir flow stream.py]
set klayout_tech [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech klayout tech]
set cell_gds [list $pdk_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds $pdk_dir/sg13g2_sram/gds/$sram_master.gds]
set output [exec -ignorestderr $python_exe $stream_script $design $change_dir/final.def $change_dir/final.gds \
    $change_dir/final.png $klayout_tech [join [list $tech_lef $cell_lef $sram_lef] ,] [join $cell_gds ,] $picture_width]
puts $output
puts "change: done"
