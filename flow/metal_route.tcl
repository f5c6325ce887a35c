# percale_enc metal-only change: the touched nets routed with every other wire held

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

set change_dir $::env(CHANGE_DIR)

# Read the reconnected layout in a scratch session
# The router rips up and moves neighbouring wires of ordinary nets, and fixed wires do not stop it, so each
# untouched net is turned into special wiring, which it must route around. The session is read from the DEF.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $change_dir/reconnect.def
set block [ord::get_db_block]

set touched_file [open $change_dir/touched.txt]
set touched [dict create]
foreach name [split [string trim [read $touched_file]] \n] {
    dict set touched $name 1
}
close $touched_file

# Hold every untouched net as special wiring, shape by shape
set held_nets {}
set shapes_held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes_held
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "metal: [llength $held_nets] nets held as special wiring, $shapes_held shapes"

# Give a held net back to the router
# Only a net that stays below Metal5 may go, since the change keeps the layers above Metal4.
set held_layers {Metal5 TopMetal1 TopMetal2}
proc release_net {net} {
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set layer [[expr {$via ne "NULL" ? $via : [$box getBlockVia]}] getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] in $::held_layers} {
                return 0
            }
        }
    }
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    dict set ::touched [$net getName] 1
    return 1
}

# Route the touched nets below Metal5
# Where a touched net can only reach a spare's pin through a held wire, that neighbour is released and
# the touched nets are routed again.
set top_layer Metal4
set_routing_layers -signal Metal1-$top_layer
foreach {layer adjustment} $route_layer_adjustments {
    if {$layer ne "Metal5"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
# A blocked pin stays blocked however long the router works on it, so each round stops after a few passes
set route_iterations 12
for {set round 1} {1} {incr round} {
    global_route -congestion_report_file $change_dir/route_congestion.rpt
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -droute_end_iter $route_iterations \
        -output_drc $change_dir/route_drc_$round.rpt -verbose 1
    set report [open $change_dir/route_drc_$round.rpt]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^violation type} $text]
    puts "metal: round $round, [dict size $touched] nets routed, $violations violations"
    if {$violations == 0} {
        break
    }
    set released {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && $name ni $released} {
            if {![release_net $net]} {
                error "metal: held net $name blocks the change and reaches Metal5"
            }
            lappend released $name
        }
    }
    if {$released eq "" || $round >= 4} {
        error "metal: $violations violations left after round $round"
    }
    puts "metal: round $round, released [llength $released] held nets: $released"
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Write the routed nets alone, for their wires to go into the reconnected database
set touched_file [open $change_dir/routed.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $change_dir/route.def
puts "metal: routed"
