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

# Name the cells' units (the tables of units and added kinds, and the vote)
source [file join [file dirname [info script]] cell_units.tcl]
array set row_of {}
array set unit_of {}
set round [cell_units::assign $block region_area row_of unit_of]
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
