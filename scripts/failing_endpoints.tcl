# Failing setup endpoints

# A layout stage (ENDPOINTS_DB) is timed on the placement's estimates with the flow's settings, a netlist
# (ENDPOINTS_NETLIST, ENDPOINTS_SPEF, ENDPOINTS_LIBS) on extracted wires. Each line: slack endpoint startpoint clock.

set bound [expr {[info exists ::env(ENDPOINTS_SLACK)] ? $::env(ENDPOINTS_SLACK) : 0.0}]
if {[info exists ::env(ENDPOINTS_DB)]} {
    source $::env(FLOW_CONFIG)
    open_stage $::env(ENDPOINTS_DB)
    read_sdc $::env(ENDPOINTS_SDC)
    estimate_parasitics -placement
    set scene slow
} else {
    foreach lib $::env(ENDPOINTS_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(ENDPOINTS_NETLIST)
    link_design percale_enc
    read_spef $::env(ENDPOINTS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(ENDPOINTS_SDC)
    set scene ""
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
set out [open $::env(ENDPOINTS_OUT) w]
foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set clock [get_property [get_property $path endpoint_clock] full_name]
    puts $out [format "%.4f %s %s %s" [get_property $path slack] [get_full_name $end] [get_full_name $start] $clock]
}
close $out
puts "endpoints: [llength $paths] setup endpoints at or under $bound ns written to $::env(ENDPOINTS_OUT)"
exit
