# percale_enc hand-off extraction

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

# Routed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final.def

# Extract at nominal capacitance
# The hand-off SPEF is extracted by OpenRCX from the routed DEF, as sign-off's own is, so that the views
# time as sign-off does. The router's extraction reads the same rules to other values on the double-width
# trunk and in the split between ground and coupling capacitance.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
puts "handoff: $build_dir/final.spef"
