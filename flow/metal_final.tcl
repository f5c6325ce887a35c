# percale_enc metal-only change: checks and final views

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

set change_dir $::env(CHANGE_DIR)

open_stage $change_dir/reconnect.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Put the routed nets' wires into the reconnected database
# Each net's wire is written anew from the scratch session's route, step by step, so that every other
# object of release 1.3's database stays as it was.
set wires_file [open $change_dir/wires.txt]
set net ""
set encoder ""
set wired 0
proc finish_wire {} {
    if {$::encoder ne ""} {
        $::encoder end
        set ::encoder ""
    }
}
foreach line [split [read $wires_file] \n] {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
        net {
            finish_wire
            set net [$block findNet [lindex $fields 1]]
            if {$net eq "NULL"} {
                error "metal: no net [lindex $fields 1]"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            incr wired
        }
        path {
            $encoder newPath [$tech findLayer [lindex $fields 1]] ROUTED
        }
        point {
            $encoder addPoint [lindex $fields 1] [lindex $fields 2]
        }
        via {
            set via [$tech findVia [lindex $fields 1]]
            if {$via eq "NULL"} {
                error "metal: no technology via [lindex $fields 1]"
            }
            $encoder addTechVia $via
        }
        rect {
            $encoder addRect {*}[lrange $fields 1 4]
        }
        "" {}
        default {
            error "metal: cannot read '$line' in wires.txt"
        }
    }
}
finish_wire
close $wires_file
puts "metal: wires of $wired nets put into the reconnected database"
write_def $change_dir/final.def

# Check placement, wiring and antennas
check_placement -verbose
detailed_route -check_only -output_drc $change_dir/final_drc.rpt
set report [open $change_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $change_dir/final_antennas.rpt]
set wiring [check_wiring]
puts "metal: $violations router violations, $antennas antenna violations, $wiring wiring faults"

# Time the change on sign-off's extraction
# The extractor runs on the DEF in a session of its own, and each corner gets its scaled copy.
exec -ignorestderr env CHANGE_DEF=$change_dir/final.def CHANGE_SPEF=$change_dir/final.spef PDK_ROOT=$::env(PDK_ROOT) \
    BUILD_DIR=$build_dir {*}$::env(EXTRACTOR) [file join $project_dir flow change_extract.tcl] >& $change_dir/final.spef.log
set file [open $change_dir/final.spef]
set text [read $file]
close $file
dict for {corner scale} $corner_capacitance_scale {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "metal: final.spef gives capacitance in another unit"
    }
    set file [open $change_dir/final.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $change_dir/final.$corner.spef
}
foreach corner [dict keys $corner_libs] {
    set scene [sta::find_scene $corner]
    puts [format "metal: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -group_path_count 10 -format end > $change_dir/final.timing.rpt
report_checks -path_delay min -group_path_count 10 -format end > $change_dir/final.hold.rpt
set routed_file [open $change_dir/routed.txt]
set change_nets [lmap name [split [string trim [read $routed_file]] \n] {get_nets -quiet $name}]
close $routed_file
report_checks -path_delay max -through [concat {*}$change_nets] -group_path_count 10 > $change_dir/final.change_paths.rpt
report_checks -path_delay min -through [concat {*}$change_nets] -group_path_count 10 >> $change_dir/final.change_paths.rpt
unset_case_analysis [get_ports $case_ports]
report_check_types -violators -max_slew -max_capacitance -max_fanout > $change_dir/final_limits.rpt
puts "metal: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout misses"
read_sdc $sdc_func
if {$violations || $antennas || $wiring} {
    error "metal: the routed change is not clean"
}

# Write the netlist and the checkpoint beside the DEF
write_verilog $change_dir/final.v
write_db $change_dir/final.odb
puts "metal: netlist, DEF and checkpoint written"

# Merge the GDS and draw the layout
set stream_script [file join $project_dir flow stream.py]
set klayout_tech [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech klayout tech]
set cell_gds [list $pdk_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds $pdk_dir/sg13g2_sram/gds/$sram_master.gds]
set output [exec -ignorestderr $python_exe $stream_script $design $change_dir/final.def $change_dir/final.gds \
    $change_dir/final.png $klayout_tech [join [list $tech_lef $cell_lef $sram_lef] ,] [join $cell_gds ,] $picture_width]
puts $output
puts "metal: done"
