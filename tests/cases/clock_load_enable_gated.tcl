# Load gate enable taken from a register behind another load gate

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. .. flow config.tcl]}]

read_db $::env(CASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set gate [$block findInst u_frame_builder.u_picket.u_load_gate.u_cell]
if {$gate eq "NULL"} {
    error "case: u_frame_builder.u_picket.u_load_gate.u_cell is not in $::env(CASE_DB)"
}

# Find the first landing register of the frame builder, which u_landing0's load gate clocks
set register ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match {u_frame_builder.u_landing0.q*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "case: no register u_frame_builder.u_landing0.q* in $::env(CASE_DB)"
}
set output ""
foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
        break
    }
}
if {$output eq ""} {
    error "case: [$register getName] drives no net"
}

# Move the gate's enable onto that register's output and route the two nets again
# The layout keeps its gates untouched, so the case frees the gate and both nets first. The incremental session
# drops the wires of the nets whose pins change, and the detailed route wires them anew, so that the extraction
# sees the new connection.
global_route -start_incremental
set enable [$gate findITerm GATE]
set old_net [$enable getNet]
foreach object [list $gate $old_net $output] {
    $object setDoNotTouch 0
}
$enable disconnect
$enable connect $output
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

write_db $::env(CASE_OUT)
puts "case: u_frame_builder.u_picket.u_load_gate.u_cell/GATE moved from [$old_net getName] to [$output getName], driven by [$register getName]"
