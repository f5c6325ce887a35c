# Regional clock gate moved away from the trunk

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. .. flow config.tcl]}]

read_db $::env(CASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gate [$block findInst u_cg_mod.u_cell]
if {$gate eq "NULL"} {
    error "case: u_cg_mod.u_cell is not in $::env(CASE_DB)"
}
set width [[$gate getMaster] getWidth]
set height [[$gate getMaster] getHeight]

# Take the cells along the west end of the bottom row
set core [$block getCoreArea]
set bottom_row ""
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [$core yMin]} {
        set bottom_row $row
    }
}
if {$bottom_row eq ""} {
    error "case: no row starts at the bottom of the core"
}
set strip {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $gate && [$box yMin] < [$core yMin] + $height && [$box yMax] > [$core yMin]
        && [$box xMin] < [$core xMin] + 100 * $width} {
        lappend strip $inst
    }
}

# Find the first place from the south-west corner of the core that holds only fill
# The corner is the far end from the gate's trunk tap, and fill is the only thing that may be taken out for it.
set site_width [[$bottom_row getSite] getWidth]
for {set x [$core xMin]} {$x < [$core xMin] + 99 * $width} {incr x $site_width} {
    set fill {}
    set clear 1
    foreach inst $strip {
        set box [$inst getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x} {
            lappend fill $inst
            set clear [expr {$clear && [[$inst getMaster] isFiller]}]
        }
    }
    if {$clear} {
        break
    }
}
if {!$clear} {
    error "case: no place with only fill near the south-west corner"
}

# Move the gate there and route its nets again from the new place
# The incremental session drops the wires of the nets whose pins move, and the detailed route wires them anew,
# so that the extraction sees the real distance.
global_route -start_incremental
foreach inst $fill {
    odb::dbInst_destroy $inst
}
$gate setPlacementStatus PLACED
$gate setOrient [$bottom_row getOrient]
$gate setLocation $x [$core yMin]
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

write_db $::env(CASE_OUT)
puts "case: u_cg_mod.u_cell moved to [lmap value [$gate getLocation] {expr {double($value) / $dbu}}], [llength $fill] fill cells taken out"
