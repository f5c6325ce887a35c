# Channel reset latency

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. flow config.tcl]}]

set corner $::env(RESET_CORNER)
set checkpoint $::env(RESET_DB)
set spef_file $::env(RESET_SPEF)
set figures_file $::env(RESET_FIGURES)
set clear_arcs [expr {[info exists ::env(RESET_CLEAR_ARCS)] ? $::env(RESET_CLEAR_ARCS) : 1}]
set started [clock milliseconds]

# Drop an earlier run's figures, so that a run which stops early leaves none
file delete $figures_file $figures_file.part

proc give_up {text} {
    puts "FAIL  $text"
    puts "reset: FAIL at the $::corner corner, stopped before the figures"
    exit 1
}

# Read one corner's libraries
if {![dict exists $corner_libs $corner]} {
    give_up "corner: no libraries for $corner"
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $checkpoint
puts "reset: func mode, $corner corner, $checkpoint"

# Read the functional constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $sdc_func

# Check the SPEF before reading it
if {![file isfile $spef_file]} {
    give_up "parasitics: no SPEF at $spef_file"
}
if {[file size $spef_file] == 0} {
    give_up "parasitics: $spef_file is empty"
}
if {[file mtime $spef_file] < [file mtime $checkpoint]} {
    give_up "parasitics: $spef_file is older than $checkpoint"
}
set file [open $spef_file]
set header [read $file 4096]
close $file
if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> spef_design] || $spef_design ne $design} {
    give_up "parasitics: $spef_file has no *DESIGN \"$design\" line in its header"
}
if {[catch {read_spef $spef_file} message]} {
    give_up "parasitics: read_spef $spef_file: $message"
}

# Count the drivers that the parasitics miss, leaving out those that drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
    give_up "parasitics: unparsed annotation report: [string trim $annotation]"
}
set unannotated 0
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    set net ""
    if {$port ne "" && [get_property $port direction] eq "input"} {
        set net [get_nets -quiet -of_objects $port]
    } elseif {$pin ne "" && [get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    }
}
if {$unannotated || $partial} {
    give_up "parasitics: $unannotated drivers without and $partial with partial parasitics in [file tail $spef_file]"
}
puts "reset: parasitics read from $spef_file, every loaded driver annotated"

# Find the register behind s_axis_tready and the synchronizers that it reads
# Each synchronizer's first stage takes the reset as data, its second stage follows one edge later, and the
# register loads 0 at the edge after that.
set ready_clocks {}
foreach pin [get_fanin -to [get_ports s_axis_tready] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        lappend ready_clocks $pin
    }
}
if {[llength $ready_clocks] != 1} {
    give_up "s_axis_tready: driven by [llength $ready_clocks] registers, not one"
}
set ready_register [get_property [lindex $ready_clocks 0] instance]
set ready_name [get_full_name $ready_register]
set ready_inputs [lmap pin [get_fanin -to [get_pins -of_objects $ready_register -filter "name == D"] -startpoints_only -flat] {
    get_full_name [get_property $pin instance]
}]

set synchronizers {}
foreach sync {u_ch_reset_to_fab u_stream_in.u_channel_ready_sync} {
    set first [get_cells -quiet $sync.stage1_q*]
    if {[llength $first] != 1} {
        give_up "$sync: [llength $first] first-stage registers, not one"
    }
    set first_name [get_full_name $first]
    set last ""
    foreach name $ready_inputs {
        if {[string match $sync.* $name] && $name ne $first_name} {
            set last $name
        }
    }
    if {$last eq ""} {
        give_up "$sync: $ready_name reads no stage of it"
    }
    set last_inputs [lmap pin [get_fanin -to [get_pins $last/D] -startpoints_only -flat] {get_full_name [get_property $pin instance]}]
    if {$last_inputs ne [list $first_name]} {
        give_up "$sync: $last reads [join $last_inputs {, }], not the first stage alone"
    }
    lappend synchronizers $sync $first_name $last

    # Name what clears it, since only its first stage's data pin sees ch_rst_n
    set clear_sources {}
    foreach pin [get_pins -of_objects [get_cells $sync.*] -filter "name == RESET_B"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            lappend clear_sources [get_full_name $start]
        }
    }
    puts "reset: $sync is cleared from [join [lsort -unique $clear_sources] {, }]"
    puts "reset: $sync reaches $ready_name through $first_name and $last"
}

# Name the pins where the paths from ch_rst_n end while the clear arcs are left out
foreach edge {rise fall} {
    set ends {}
    foreach path [find_timing_paths -${edge}_from [get_ports ch_rst_n] -path_delay max -unconstrained \
        -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [format "%s %.3f ns" [get_full_name [get_property $path endpoint]] [get_property $path arrival]]
    }
    puts "reset: without the clear arcs, the $edge of ch_rst_n ends at [join [lsort $ends] {, }]"
}

# Time the clear arcs
# OpenSTA ends a path at an asynchronous clear pin unless this is set, and then finds no path from ch_rst_n
# beyond its synchronizer's RESET_B pins.
set sta_preset_clear_arcs_enabled $clear_arcs
puts "reset: clear arcs [expr {$clear_arcs ? {timed} : {not timed}}]"

# Keep the earliest paths from ch_rst_n
# The constraints drop hold from the pin, which would leave its min paths untimed.
unset_path_exceptions -hold -from [get_ports ch_rst_n]

# Read the receiving edges without reconvergence credit, which depends on the launching path
set sta_crpr_enabled 0

# Return {arrival required clears path} of the path from the fall of ch_rst_n that ends in a fall at a pin,
# counted from the ch_rst_n pin, with the registers whose clear it passes, or nothing where no such path is found
proc clear_path {to min_max} {
    set path [lindex [find_timing_paths -fall_from [get_ports ch_rst_n] -fall_to $to -path_delay $min_max -unconstrained] 0]
    if {$path eq ""} {
        return ""
    }
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [lindex $points end]
    set clears {}
    set previous ""
    foreach point [lrange $points 1 end] {
        set inst [get_property [get_property $point pin] instance]
        if {$inst eq $previous && [get_property $inst is_sequential]} {
            lappend clears [get_full_name $inst]
        }
        set previous $inst
    }
    return [list [expr {[get_property $end arrival] - $start}] [get_property $end required] $clears $path]
}

# Print a path's output pins, ports and endpoint with their arrivals from the ch_rst_n pin
proc print_path {label path} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    puts "reset: $label"
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set port [get_ports -quiet $name]
        set inst [expr {$port eq "" ? [get_property $pin instance] : ""}]
        if {$port ne "" || [get_property $pin direction] eq "output" || $point eq [lindex $points end]} {
            set cell [expr {$port eq "" ? [get_property $inst ref_name] : "pin"}]
            set note [expr {$inst ne "" && $inst eq $previous && [get_property $inst is_sequential] ? ", clear to Q" : ""}]
            puts [format "reset:   %7.3f  %s (%s%s)" [expr {[get_property $point arrival] - $start}] $name $cell $note]
        }
        set previous $inst
    }
}

# Return the required time of a path from a clock into a pin
proc required_time {from to min_max} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay $min_max] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property [lindex [get_property $path points] end] required]
}

# Periods
set ch_period [get_property [get_clocks ch_clk] period]
set fab_period [get_property [get_clocks fab_clk] period]

# Channel outputs: the clear of each pin, and the window in which the write-strategy unit captures it
# The receiving window is where the output budget puts the unit's capture, counted from the ch_clk edge at the
# pin: a pin that settles by the setup end of it is captured as 0 at that edge, and one that moves after the
# hold end leaves that edge's word as it was.
set outputs [get_ports -quiet {chan_bits[*] chan_valid chan_frame}]
if {[llength $outputs] != 14} {
    give_up "chan_*: [llength $outputs] output pins found, not 14"
}
set output_rows {}
foreach port $outputs {
    set name [get_full_name $port]
    set late [clear_path $port max]
    set early [clear_path $port min]
    if {$late eq "" || $early eq ""} {
        give_up "$name: no path from the fall of ch_rst_n"
    }
    set late_ns [lindex $late 0]
    set clears [lindex $late 2]
    set early_ns [lindex $early 0]
    if {$late_ns <= 0 || $early_ns <= 0 || [llength $clears] == 0} {
        give_up [format "%s: path of %.3f ns through %d clears is no clear path" $name $late_ns [llength $clears]]
    }
    set setup_required [required_time [get_clocks ch_clk] $port max]
    set hold_required [required_time [get_clocks ch_clk] $port min]
    if {$setup_required eq "" || $hold_required eq ""} {
        give_up "$name: no receiving edge from the output budget"
    }
    set setup_end [expr {$setup_required - $ch_period}]
    lappend output_rows [list $name $late_ns $early_ns $setup_end $hold_required [lindex $clears end] $clears [lindex $late 3]]
}

# Report every output pin
puts [format "reset: %-14s %9s %9s %9s %9s  %s" pin late_ns early_ns setup_ns hold_ns register]
foreach row [lsort -real -decreasing -index 1 $output_rows] {
    lassign $row name late early setup_end hold_end register
    puts [format "reset: %-14s %9.3f %9.3f %9.3f %9.3f  %s" $name $late $early $setup_end $hold_end $register]
}
set worst [lindex [lsort -real -decreasing -index 1 $output_rows] 0]
set best [lindex [lsort -real -increasing -index 2 $output_rows] 0]
puts [format "reset: latest clear %.3f ns at %s, through the clears of %s" \
    [lindex $worst 1] [lindex $worst 0] [join [lindex $worst 6] {, }]]
puts [format "reset: earliest clear %.3f ns at %s" [lindex $best 2] [lindex $best 0]]

print_path "latest path, to [lindex $worst 0]:" [lindex $worst 7]

# Fabric side: the first stage of each synchronizer takes the reset as data
# Bound each D pin at zero in this session, so that the required times are the library's setup and hold alone.
set sync_rows {}
foreach {sync first last} $synchronizers {
    set data_pin [get_pins $first/D]
    set clock_pin [get_pins $first/CLK]
    set_max_delay -ignore_clock_latency 0.0 -from [get_ports ch_rst_n] -to $data_pin
    set_min_delay -ignore_clock_latency 0.0 -from [get_ports ch_rst_n] -to $data_pin
    set late [clear_path $data_pin max]
    set early [clear_path $data_pin min]
    if {$late eq "" || $early eq ""} {
        give_up "$sync: no path from the fall of ch_rst_n to $first/D"
    }
    lassign $late late_ns setup_required clears
    lassign $early early_ns hold_ns
    set setup_ns [expr {-$setup_required}]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set clock_early [get_property $clock_pin arrival_min_rise]
    if {$late_ns <= 0 || $early_ns <= 0 || $clock_early <= 0} {
        give_up [format "%s: D %.3f ns late, %.3f ns early, clock %.3f ns early" $sync $late_ns $early_ns $clock_early]
    }
    puts [format "reset: %s D %.3f ns late, %.3f ns early, setup %.3f ns, hold %.3f ns, clock %.3f to %.3f ns, through the clears of %s" \
        $sync $late_ns $early_ns $setup_ns $hold_ns $clock_early $clock_late [join $clears {, }]]
    lappend sync_rows [list $sync $late_ns $early_ns $setup_ns $hold_ns $clock_late $clock_early]
    print_path "latest path, to $first/D:" [lindex $late 3]
}

# s_axis_tready after the edge at which its register loads 0
set ready_clock_pin [get_pins $ready_name/CLK]
set ready_late [lindex [find_timing_paths -from $ready_clock_pin -fall_to [get_ports s_axis_tready] -path_delay max] 0]
set ready_early [lindex [find_timing_paths -from $ready_clock_pin -fall_to [get_ports s_axis_tready] -path_delay min] 0]
if {$ready_late eq "" || $ready_early eq ""} {
    give_up "s_axis_tready: no path from $ready_name"
}
set ready_late_ns [get_property [lindex [get_property $ready_late points] end] arrival]
set ready_early_ns [get_property [lindex [get_property $ready_early points] end] arrival]
puts [format "reset: s_axis_tready falls %.3f to %.3f ns after the fab_clk edge at the pin" $ready_early_ns $ready_late_ns]

# Write the figures whole or not at all
set figures [open $figures_file.part w]
puts $figures [list corner $corner]
puts $figures [list checkpoint $checkpoint]
puts $figures [list spef $spef_file]
puts $figures [list clear_arcs $clear_arcs]
puts $figures [list ch_period $ch_period]
puts $figures [list fab_period $fab_period]
foreach row $output_rows {
    puts $figures [list output {*}[lrange $row 0 5]]
}
foreach row $sync_rows {
    puts $figures [list sync {*}$row]
}
puts $figures [list ready $ready_name $ready_late_ns $ready_early_ns]
close $figures
file rename -force $figures_file.part $figures_file

puts [format "reset: PASS at the %s corner, figures in %s, %.0f s" $corner $figures_file \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
