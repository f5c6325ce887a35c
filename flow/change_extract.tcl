# percale_enc extraction of a changed layout

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

# Routed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHANGE_DEF)

# Extract at nominal capacitance, as sign-off's extractor does
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(CHANGE_SPEF)
puts "change: $::env(CHANGE_SPEF)"
