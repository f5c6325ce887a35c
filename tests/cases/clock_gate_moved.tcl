# Regional clock gate moved away from the trunk

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the modulator's gate to the south-west corner of the core, the far end from its trunk tap
set gate [$block findInst u_cg_mod.u_cell]
if {$gate eq "NULL"} {
    error "case: u_cg_mod.u_cell is not in $::env(CASE_DB)"
}
set core [$block getCoreArea]
$gate setPlacementStatus PLACED
$gate setLocation [$core xMin] [$core yMin]

# Drop the routes of its nets, so that the timer sees the new distance
foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        $net clearGuides
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

write_db $::env(CASE_OUT)
puts "case: u_cg_mod.u_cell moved to [lmap value [$gate getLocation] {expr {double($value) / $dbu}}]"
