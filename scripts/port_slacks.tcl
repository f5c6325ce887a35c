# Slacks at the channel and register outputs

foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design percale_enc
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set corner $::env(PORT_CORNER)

# Report the worst slack of a group of pins or ports, or fail where the group matches nothing
proc worst {label points min_max} {
    if {[llength $points] == 0} {
        puts "ports: FAIL, $label matches nothing"
        exit 1
    }
    set path [lindex [find_timing_paths -to $points -path_delay $min_max -sort_by_slack] 0]
    if {$path eq ""} {
        puts "ports: FAIL, no timed path to $label"
        exit 1
    }
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    puts [format "ports: %s %s %s %.4f ns from %s to %s" $::corner $check $label \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# Time the output ports and the output registers' data pins
set groups [list \
    chan_bits [get_ports chan_bits*] \
    ahb_hrdata [get_ports ahb_hrdata*] \
    chan_bits/D [get_pins -of_objects [get_cells u_modulator.u_final.chan_bits*] -filter "name == D"] \
    ahb_hrdata/D [get_pins -of_objects [get_cells u_regs.ahb_hrdata*] -filter "name == D"]]
foreach {label points} $groups {
    worst $label $points max
    worst $label $points min
}
exit
