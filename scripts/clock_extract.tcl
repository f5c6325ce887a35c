# Clock report parasitics

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. flow config.tcl]}]

set corner $::env(CLOCK_CORNER)
set checkpoint $::env(CLOCK_DB)
set spef_file $::env(CLOCK_SPEF)
set started [clock milliseconds]

# Pick the corner's capacitance scale
# The kit's extraction rules are nominal, so typical takes them as they are and the slow and fast
# corners take the same scale as the routed repair.
if {[dict exists $corner_capacitance_scale $corner]} {
    set scale [dict get $corner_capacitance_scale $corner]
} elseif {$corner eq "typ"} {
    set scale 1.0
} else {
    error "clock: no capacitance scale for corner $corner"
}

# Extract the routed wires
read_db $checkpoint
extract_parasitics -ext_model_file $rcx_rules
file delete $spef_file
write_spef $spef_file.nominal

# Scale the capacitance unit and move the file into place only when it is whole
set file [open $spef_file.nominal]
set text [read $file]
close $file
file delete $spef_file.nominal
if {[regsub -all -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "clock: the extracted SPEF does not give capacitance in one *C_UNIT 1 PF line"
}
set nets [regexp -all -line {^\*D_NET } $scaled]
set file [open $spef_file.part w]
puts -nonewline $file $scaled
close $file
file rename -force $spef_file.part $spef_file

puts [format "clock: extracted %s with %s at %s, wire capacitance x%s, %d nets, %s, %.0f s" \
    $checkpoint $rcx_rules $corner $scale $nets $spef_file [expr {([clock milliseconds] - $started) / 1000.0}]]
