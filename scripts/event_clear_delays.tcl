# Channel reset delays to the event flags

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. flow config.tcl]}]

set corner $::env(RESET_CORNER)

# Read one corner's libraries, the layout and its parasitics
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(RESET_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
if {![file isfile $::env(RESET_SPEF)] || [file size $::env(RESET_SPEF)] == 0} {
    puts "FAIL  parasitics: no SPEF at $::env(RESET_SPEF)"
    exit 1
}
read_spef $::env(RESET_SPEF)

# Time the clear arcs from the pin
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports ch_rst_n]
set sta_crpr_enabled 0

# Report the fall of each flag and mark at its output, latest and earliest
set patterns {u_sequencer.recorded_pending* u_sequencer.stop_pending* u_sequencer.underrun_pending*
    u_modulator.u_final.frame_last* u_modulator.u_final.close_q*}
foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        puts "FAIL  $pattern: [llength $cells] registers, not one"
        exit 1
    }
    set output [get_pins -of_objects $cells -filter "direction == output"]
    set figures {}
    foreach min_max {max min} {
        set path [lindex [find_timing_paths -fall_from [get_ports ch_rst_n] -through $output -path_delay $min_max \
            -unconstrained] 0]
        if {$path eq ""} {
            puts "FAIL  [get_full_name $cells]: no $min_max path from the fall of ch_rst_n"
            exit 1
        }
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        foreach point $points {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} {
                lappend figures [expr {[get_property $point arrival] - $start}]
            }
        }
    }
    puts [format "events: %s corner, %-40s cleared %.3f to %.3f ns after ch_rst_n falls" $corner \
        [get_full_name $cells] [lindex $figures 1] [lindex $figures 0]]
}
puts "events: $corner corner done"
