# Cell area by unit and region

set database $::env(REGION_DB)
set macro_master $::env(REGION_MACRO)
set expected_total $::env(REGION_TOTAL)
if {![string is double -strict $expected_total]} {
    error "region_area: the expected cell area '$expected_total' is not a number"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "region_area: $database read"

# Find the banks' macros
set macros {}
array set bank_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    if {![regexp {u_bank([0-9]+)_} [$inst getName] -> bank]} {
        error "region_area: macro [$inst getName] names no bank"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macros $corners
    if {[info exists bank_box($bank)]} {
        lassign $bank_box($bank) x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set bank_box($bank) $corners
}
if {![llength $macros]} {
    error "region_area: no instance of $macro_master in $database"
}
if {[array size bank_box] != 2} {
    error "region_area: macros of [array size bank_box] banks found, expected 2"
}
set block_x0 [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 0}]]
set block_x1 [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]]

# Take the middle band between the two bank rows
lassign [lsort -integer -index {1 1} [lmap bank [array names bank_box] {list $bank $bank_box($bank)}]] lower upper
lassign $lower lower_bank lower_box
lassign $upper upper_bank upper_box
set band_y0 [lindex $lower_box 3]
set band_y1 [lindex $upper_box 1]
if {$band_y0 >= $band_y1} {
    error "region_area: the bank rows leave no band between them"
}

# Find the corridor from the hard blockages in the band
set corridor_y0 $band_y1
set corridor_y1 $band_y0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMin] < $block_x0 || [$box xMax] > $block_x1
        || [$box yMin] < $band_y0 || [$box yMax] > $band_y1} {
        continue
    }
    set corridor_y0 [expr {min($corridor_y0, [$box yMin])}]
    set corridor_y1 [expr {max($corridor_y1, [$box yMax])}]
}
if {$corridor_y0 >= $corridor_y1} {
    error "region_area: no blockage marks the corridor between the bank rows"
}

# Lay out the regions
set core [$block getCoreArea]
set regions [list \
    west      [list [$core xMin] [$core yMin] $block_x0 [$core yMax]] \
    "channel $upper_bank" [list $block_x0 $corridor_y1 $block_x1 $band_y1] \
    corridor  [list $block_x0 $corridor_y0 $block_x1 $corridor_y1] \
    "channel $lower_bank" [list $block_x0 $band_y0 $block_x1 $corridor_y0] \
    east      [list $block_x1 [$core yMin] [$core xMax] [$core yMax]]]
dict for {region box} $regions {
    lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
    puts [format "region_area: %-9s x %7.2f to %7.2f, y %7.2f to %7.2f um" $region $x0 $x1 $y0 $y1]
}
puts "region_area: [llength $macros] macros of $macro_master"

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
    "sequencer, resets" {u_sequencer.* u_ch_reset_sync.* u_ch_reset_to_fab.* u_fab_reset_to_ch.*}
}

# Name the cells that the layout flow adds
set added {
    "clock tree"        {u_cg_* clkbuf_* clock_*}
    "repair, delays"    {macro_delay* hold* rebuffer* split* gate_clone* clone* remap* load_slew* max_cap* fanout*
                         input* output* port_buffer_* scan_out_buffer_* ANTENNA_*}
    "spare cells"       {spare_*}
}

# Sort every cell by its name
# Synthesis flattens the design and keeps hierarchical names on registers and kept cells alone, so its other cells
# are left for the vote below.
array set unit_of {}
array set row_of {}
set synthesized {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    foreach {row patterns} [concat $units $added] {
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
    error "region_area: [llength $unknown] cells of no known kind, such as [lrange $unknown 0 4]"
}
puts "region_area: [array size row_of] cells named, [llength $synthesized] unnamed from synthesis"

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
    error "region_area: [llength $stranded] unnamed cells reach no unit, such as [lrange $stranded 0 4]"
}
foreach inst $synthesized {
    set row_of($inst) $unit_of($inst)
}
puts "region_area: unnamed cells given a unit in $round rounds"

# Add up each cell by its row and the region that holds its centre
array set area {}
set outside {}
foreach inst [array names row_of] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set home ""
    dict for {region corners} $regions {
        lassign $corners x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set home $region
            break
        }
    }
    if {$home eq ""} {
        lappend outside [$inst getName]
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set key [list $row_of($inst) $home]
    set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
}
if {[llength $outside]} {
    error "region_area: [llength $outside] cells lie in no region, such as [lrange $outside 0 4]"
}

# Print the table
set columns [dict keys $regions]
puts [format "region_area: %-18s %10s %10s %10s %10s %10s %10s" unit {*}$columns total]
array set column_total {}
set total 0.0
foreach row [concat [dict keys $units] [dict keys $added]] {
    set figures {}
    set row_total 0.0
    foreach region $columns {
        set value [expr {[info exists area([list $row $region])] ? $area([list $row $region]) : 0.0}]
        lappend figures $value
        set row_total [expr {$row_total + $value}]
        set column_total($region) [expr {[info exists column_total($region)] ? $column_total($region) + $value : $value}]
    }
    set total [expr {$total + $row_total}]
    puts [format "region_area: %-18s %10.0f %10.0f %10.0f %10.0f %10.0f %10.0f" $row {*}$figures $row_total]
}
puts [format "region_area: %-18s %10.0f %10.0f %10.0f %10.0f %10.0f %10.0f" total \
    {*}[lmap region $columns {set column_total($region)}] $total]

# Print each region's density over its area less the macros
set densities {}
set free_areas {}
foreach region $columns {
    lassign [dict get $regions $region] x0 y0 x1 y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        set free [expr {$free - max(0, min($x1, $mx1) - max($x0, $mx0)) * max(0, min($y1, $my1) - max($y0, $my0))}]
    }
    set free [expr {$free / $dbu / $dbu}]
    lappend free_areas $free
    lappend densities [format %.1f%% [expr {100 * $column_total($region) / $free}]]
}
puts [format "region_area: %-18s %10.0f %10.0f %10.0f %10.0f %10.0f" "free area" {*}$free_areas]
puts [format "region_area: %-18s %10s %10s %10s %10s %10s" density {*}$densities]

# Hold the total to the routed cell area
# Fill and decap are left out, as the flow's area figure leaves them out, and antenna diodes are counted.
if {abs($total - $expected_total) > 0.5} {
    error [format "region_area: cells add up to %.1f um2, not the expected %.1f um2" $total $expected_total]
}
puts [format "region_area: total %.1f um2 matches %.1f um2" $total $expected_total]
