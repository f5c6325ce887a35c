# Hand-off constraints read back

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# Print the worst slacks in ns
puts [format "slack: setup %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "slack: hold %.6f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -digits 4 > $::env(CHECK_REPORT).setup.rpt
report_checks -path_delay min -digits 4 > $::env(CHECK_REPORT).hold.rpt
exit
