# Power of a placed and clocked layout

# Read the typical corner and the database
# TRIAL_STEP netlist writes the database's netlist for the workload run; TRIAL_STEP power reads that run's
# activity and reports the power on placement estimates, with the SRAMs apart.
foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
read_db $::env(TRIAL_DB)

if {$::env(TRIAL_STEP) eq "netlist"} {
    write_verilog $::env(TRIAL_NETLIST)
    puts "trial_power: wrote $::env(TRIAL_NETLIST)"
    exit 0
}

# Estimate the wires as the flow does
source $::env(FLOW_CONFIG)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer $wire_rc_signal_layer
set_wire_rc -clock -layer $wire_rc_clock_layer
run_hook estimates

# Time the clocks as built
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the activity of the workload run
read_saif -scope $::env(TRIAL_SCOPE) $::env(TRIAL_SAIF)

# Report the total and the SRAMs' internal and leakage power, which the counted accesses replace
report_power
set total 0.0
set macros 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    lassign $power internal switching leakage total_w
    set total [expr {$total + $total_w}]
    if {[get_property $inst ref_name] eq $::env(TRIAL_MACRO)} {
        set macros [expr {$macros + $internal + $leakage}]
        incr count
    }
}
if {$count == 0} {
    puts "trial_power: FAIL, no instance of $::env(TRIAL_MACRO)"
    exit 1
}
puts [format "trial_power: total %.3f mW, %d x %s internal and leakage %.3f mW, the rest %.3f mW" \
    [expr {$total * 1e3}] $count $::env(TRIAL_MACRO) [expr {$macros * 1e3}] [expr {($total - $macros) * 1e3}]]
