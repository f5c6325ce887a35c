# percale_enc scan flop swap

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

open_stage $build_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# The instance is rebuilt under its own name with the same connections, because the twins differ in pins.
# Each scan data input loops from its own output until the chains are stitched after global placement,
# so that no endpoint is left open for the timing checks in between.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    if {$twin eq "NULL"} {
        error "scan twin [dict get $scan_twins $master_name] is not in the library"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_scan_q]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is still a plain flop"
    }
}

write_db $build_dir/scan_swap.odb
puts "scan: swap done"
