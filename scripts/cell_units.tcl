# Unit of every cell of a flattened layout, by its hierarchical name or by a vote of its neighbours
#
# cell_units::assign block prefix fills two arrays in the caller's namespace level:
#   row_of(inst)  the cell's row: a unit, or a kind of cell that the layout flow adds (clock tree, repair and
#                 delays, spare cells); unnamed cells from synthesis take the unit of the vote
#   unit_of(inst) the unit of every cell that has one, repair and delay cells included (by the vote)
# It returns the number of vote rounds. Used by the area by region and the power by unit.

namespace eval cell_units {}

proc cell_units::assign {block prefix row_array unit_array} {
    upvar 1 $row_array row_of $unit_array unit_of
    upvar 1 units units added added
    # Name the units by hierarchy
    set units {
        "stream input"      {u_stream_in.*}
        "LDC encoder"       {u_ldc.*}
        "BIS encoder"       {u_bis.*}
        "bank 0"            {u_buffer.u_bank0*}
        "bank 1"            {u_buffer.u_bank1*}
        "frame builder"     {u_frame_builder.*}
        "modulator"         {u_modulator.*}
        "register file"     {u_regs.*}
        "sequencer, resets" {u_sequencer.* u_ch_reset_sync.* u_ch_reset_east.* u_ch_reset_west.* u_ch_reset_to_fab.*
                               u_fab_reset_to_ch.*}
    }

    # Name the cells that the layout flow adds, and the load gates
    set added {
        "clock tree"        {u_cg_* clkbuf_* clock_* *.u_load_gate.*}
        "repair, delays"    {macro_delay* hold* rebuffer* split* gate_clone* clone* remap* load_slew* max_cap* fanout*
                             input* output* port_buffer_* port_sync_buffer_* scan_out_buffer_* ANTENNA_* tie_*}
        "spare cells"       {spare_*}
    }

    # Sort every cell by its name
    # Synthesis flattens the design and keeps hierarchical names on registers and kept cells alone, so its other cells
    # are left for the vote below. The kinds that the flow adds are matched first, because a load gate keeps the
    # name of the unit that holds it.
    array set unit_of {}
    array set row_of {}
    set synthesized {}
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        foreach {row patterns} [concat $added $units] {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set row_of($inst) $row
                    break
                }
            }
            if {[info exists row_of($inst)]} {
                break
            }
        }
        if {[info exists row_of($inst)] && [dict exists $units $row_of($inst)]} {
            set unit_of($inst) $row_of($inst)
        }
        if {[$master isBlock] || [$master isFiller]} {
            unset -nocomplain row_of($inst)
        } elseif {![info exists row_of($inst)]} {
            if {[regexp {^_[0-9]+_$} $name]} {
                lappend synthesized $inst
            } else {
                lappend unknown $name
            }
        }
    }
    if {[llength $unknown]} {
        error "$prefix: [llength $unknown] cells of no known kind, such as [lrange $unknown 0 4]"
    }
    puts "$prefix: [array size row_of] cells named, [llength $synthesized] unnamed from synthesis"

    # Collect the signal nets that tie logic together
    # Clock and supply nets, spares and wide nets (resets, enables) say nothing about a cell's unit.
    set fanout_limit 32
    array set nets_of {}
    array set members {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set insts [lsort -unique [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists row_of($inst)] && ![info exists unit_of($inst)] && $row_of($inst) ne "repair, delays"} {
                continue
            }
            set inst
        }]]
        if {[llength $insts] < 2 || [llength $insts] > $fanout_limit} {
            continue
        }
        set members($net) $insts
        foreach inst $insts {
            lappend nets_of($inst) $net
        }
    }

    # Give each unnamed cell the unit of most of its neighbours
    # Each round a cell takes the unit that most of its labelled neighbours have, each net counting once, until no
    # cell changes. Repair buffers carry a unit for the vote alone, so that logic behind a buffer still finds its unit.
    set unlabelled [lmap inst [concat $synthesized [array names row_of]] {
        if {[info exists unit_of($inst)] || ![info exists nets_of($inst)]} continue
        set inst
    }]
    for {set round 0} {[llength $unlabelled]} {incr round} {
        set found {}
        set left {}
        foreach inst $unlabelled {
            set votes [dict create]
            foreach net $nets_of($inst) {
                set weight [expr {1000 / [llength $members($net)]}]
                foreach other $members($net) {
                    if {[info exists unit_of($other)]} {
                        dict incr votes $unit_of($other) $weight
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
        foreach {inst unit} $found {
            set unit_of($inst) $unit
        }
        set unlabelled $left
    }
    set stranded {}
    foreach inst $synthesized {
        if {![info exists unit_of($inst)]} {
            lappend stranded [$inst getName]
        }
    }
    if {[llength $stranded]} {
        error "$prefix: [llength $stranded] unnamed cells reach no unit, such as [lrange $stranded 0 4]"
    }
    foreach inst $synthesized {
        set row_of($inst) $unit_of($inst)
    }
    return $round
}
