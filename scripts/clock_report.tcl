# ch_clk tree report

source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] .. flow config.tcl]}]

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set checkpoint $::env(CLOCK_DB)
set spef_file $::env(CLOCK_SPEF)
set sdc_file [expr {[info exists sdc_modes] ? [dict get $sdc_modes $mode] : "$project_dir/constraints/$mode.sdc"}]
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    set sdc_file $::env(CLOCK_SDC)
}
set started [clock milliseconds]

# Drop an earlier run's gate figures, so that a run which stops early leaves none
if {[info exists ::env(CLOCK_FIGURES)] && $::env(CLOCK_FIGURES) ne ""} {
    file delete $::env(CLOCK_FIGURES) $::env(CLOCK_FIGURES).part
}

# Targets
set insertion_limit 2.7
set skew_limit 0.6
set gate_spread_limit 0.150
set gated_share_limit 0.90
set regional_gates {u_cg_ldc u_cg_bis u_cg_bank0 u_cg_bank1 u_cg_frame u_cg_mod}

set failures 0

proc judge {passed text} {
    if {$passed} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# Stop at once where the parasitics or the tree cannot be used
proc give_up {text} {
    judge 0 $text
    puts "clock: FAIL in $::mode mode at $::cell_view, stopped before the figures"
    exit 1
}

# Read one corner's libraries
# Pin properties give the extremes over all loaded corners, so each run loads exactly one.
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_view sram_view
read_liberty $pdk_dir/sg13g2_stdcell/lib/$cell_view.lib
read_liberty $pdk_dir/sg13g2_sram/lib/${sram_master}_$sram_view.lib
read_db $checkpoint
puts "clock: $mode mode, $cell_view, $checkpoint"

# Record clock-path slew limits as the constraints set them
# A limit on a clock without -clock_path or -data_path covers its clock network too.
set clock_slew_limits [dict create]
proc note_slew_limit {command_string operation} {
    set words [lrange $command_string 1 end]
    if {"-data_path" in $words && "-clock_path" ni $words} {
        return
    }
    foreach object [lindex $words end] {
        if {![catch {get_property $object period}]} {
            dict set ::clock_slew_limits [get_name $object] [lindex $words end-1]
        }
    }
}
trace add execution set_max_transition enter note_slew_limit

# Read constraints with the tree propagated
set ::clock_tree_built 1
read_sdc $sdc_file
trace remove execution set_max_transition enter note_slew_limit

# Check the SPEF before reading it
# Nothing is estimated here, so a net that the file lacks would be timed with no wire at all.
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
if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $header -> capacitance_unit]} {
    give_up "parasitics: $spef_file has no *C_UNIT line in picofarads in its header"
}

# Read the extracted parasitics and count the drivers that they miss
if {[catch {read_spef $spef_file} message]} {
    give_up "parasitics: read_spef $spef_file: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed names partial]} {
    give_up "parasitics: unparsed annotation report: [string trim $annotation]"
}

# Leave out input ports and spare cells that drive nothing, which have no wire to extract
set unannotated 0
set unloaded 0
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        set net [get_nets -quiet -of_objects $port]
    } elseif {$pin ne "" && [get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        incr unannotated
        continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr unloaded
        continue
    }
    incr unannotated
}
if {$unannotated + $unloaded != $listed} {
    give_up "parasitics: the annotation report lists $listed unannotated drivers, of which [expr {$unannotated + $unloaded}] were read"
}
if {$unloaded} {
    puts "clock: $unloaded drivers without loads (unread input ports, spare cells) have no parasitics"
}
puts "clock: parasitics extracted, read from $spef_file (*C_UNIT $capacitance_unit PF)"
judge [expr {$unannotated == 0 && $partial == 0}] \
    "parasitics: $unannotated drivers without and $partial with partial parasitics in [file tail $spef_file]"

# Walk the tree from a clock port
# Each register or macro clock pin is a sink, tagged with the regional gate above it and the last clock gate
# above it, which is a load gate where one hangs below the regional gate. Each gate passed is kept with its
# clock and the regional gate above it. Every pin passed on the way is kept for the slew check.
set reached_gates [dict create]

proc load_pins {pin} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}

proc walk_tree {port} {
    set tree_pins {}
    set sinks [dict create]
    set seen [dict create]
    set queue {}
    foreach pin [load_pins $port] {
        lappend queue [list $pin "" ""]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item pin regional gate
        if {[dict exists $seen $pin]} {
            continue
        }
        dict set seen $pin 1
        set inst [get_property $pin instance]
        lappend tree_pins $pin
        if {[get_property $inst is_clock_gate]} {
            set gate [get_full_name $inst]
            dict set ::reached_gates $gate [list [get_full_name $port] $regional]
            if {[lindex [split $gate .] 0] in $::regional_gates} {
                set regional $gate
            }
        } elseif {[get_property $pin is_register_clock]} {
            dict set sinks $pin [list $regional $gate]
            continue
        } elseif {[get_property $inst is_sequential] || [get_property $inst is_memory] || [get_property $inst is_macro]} {
            puts "clock: [get_full_name $port] reaches data pin [get_full_name $pin]"
            incr ::failures
            continue
        }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            lappend tree_pins $output
            foreach load [load_pins $output] {
                lappend queue [list $load $regional $gate]
            }
        }
    }
    return [list $tree_pins $sinks]
}

lassign [walk_tree [get_ports ch_clk]] tree_pins sinks
lassign [walk_tree [get_ports fab_clk]] fab_tree_pins fab_sinks

# Check that the walk found every register that the timer clocks from ch_clk
set missed 0
foreach pin [all_registers -clock ch_clk -clock_pins] {
    if {![dict exists $sinks $pin]} {
        incr missed
    }
}

# Count the SRAM clock pins among them
set macros 0
set macros_reached 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
            if {[get_property $pin is_register_clock] && [dict exists $sinks $pin]} {
                incr macros_reached
            }
        }
    }
}
judge [expr {$missed == 0 && $macros_reached == $macros}] \
    "tree walk: [dict size $sinks] ch_clk clock pins reached, $missed registers missed, $macros_reached of $macros SRAMs reached"
if {[dict size $sinks] == 0} {
    give_up "tree walk: ch_clk reaches no clock pin"
}

# Insertion delay and skew over flops and macros
set late_max -1e9
set late_min 1e9
set early_min 1e9
set flops 0
set gated 0
set load_gated 0
dict for {pin tags} $sinks {
    lassign $tags regional gate
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late > $late_max} {
        set late_max $late
        set latest $name
    }
    if {$late < $late_min} {
        set late_min $late
        set earliest $name
    }
    set early_min [expr {min($early_min, $early)}]
    set inst [get_property $pin instance]
    if {![get_property $inst is_memory] && ![get_property $inst is_macro]} {
        incr flops
        if {$regional ne ""} {
            incr gated
        }
        if {$gate ne $regional} {
            incr load_gated
        }
    }
}
judge [expr {$late_max <= $insertion_limit}] [format "insertion delay %.3f ns (limit %.1f) at %s" $late_max $insertion_limit $latest]

# Skew is the spread of late arrivals. Late against early arrival would count the derate on the shared trunk,
# which path timing removes again, so that figure is printed for information only.
set skew [expr {$late_max - $late_min}]
judge [expr {$skew <= $skew_limit}] [format "skew %.3f ns (limit %.1f), earliest %s at %.3f ns" $skew $skew_limit $earliest $late_min]
puts [format "      late minus early arrival %.3f ns" [expr {$late_max - $early_min}]]

# Share of flops behind a regional gate
set share [expr {$flops ? double($gated) / $flops : 0.0}]
judge [expr {$share >= $gated_share_limit}] [format "gated share %.1f%% (limit %.0f%%), %d of %d ch_clk flops" \
    [expr {100 * $share}] [expr {100 * $gated_share_limit}] $gated $flops]

# Time a gate's enable, and check that it is a plain single-cycle check
# Returns the setup path, or nothing where no path is timed.
proc time_enable {label name} {
    set enable [get_pins $name/GATE]
    set setup [find_timing_paths -to $enable -path_delay max]
    set hold [find_timing_paths -to $enable -path_delay min]
    if {[llength $setup] != 1 || [llength $hold] != 1} {
        judge 0 "$label: enable $name/GATE has no timed path, so an exception or a gap covers it"
        return ""
    }
    set period [get_property [$setup target_clk] period]
    set exception ""
    if {![$setup is_check] || ![$hold is_check] || [$setup is_path_delay] || [$hold is_path_delay]} {
        set exception "a path delay"
    } elseif {abs([$setup target_clk_time] * 1e9 - $period) > 0.001 || abs([$hold target_clk_time]) > 1e-12} {
        set exception "a multicycle path"
    }
    if {$exception eq ""} {
        judge 1 "$label: no exception on $name/GATE"
    } else {
        judge 0 "$label: $exception covers $name/GATE"
    }
    return $setup
}

# Name the registers that launch a gate's enable
# Each must sit on the free clock of the gate's own clock port. A register behind a gate stops while that gate is
# closed, so it could hold an enable closed for good.
proc check_enable_launch {label name setup} {
    lassign [dict get $::reached_gates $name] clock
    set startpoint [get_property $setup startpoint]
    set launching [get_full_name $startpoint]
    if {[get_ports -quiet $launching] eq ""} {
        set launching [get_full_name [get_property $startpoint instance]]
    }
    set registers 0
    set faults {}
    foreach start [get_fanin -to [get_pins $name/GATE] -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[get_ports -quiet $start_name] ne ""} {
            lappend faults "input port $start_name"
        } elseif {![get_property $start is_register_clock]} {
            lappend faults "$start_name, which is no register"
        } elseif {![dict exists $::clock_of_sink $start]} {
            lappend faults "$start_name, which no clock port reaches"
        } else {
            incr registers
            lassign [dict get $::clock_of_sink $start] start_clock regional gate
            set start_name [get_full_name [get_property $start instance]]
            if {$start_clock ne $clock} {
                lappend faults "$start_name on $start_clock"
            } elseif {$gate ne ""} {
                lappend faults "$start_name behind $gate"
            }
        }
    }
    if {$registers == 0 && [llength $faults] == 0} {
        lappend faults "no register"
    }
    if {[llength $faults]} {
        judge 0 "$label: enable launched from outside the free $clock: [join $faults {, }]"
    } elseif {$registers == 1} {
        judge 1 "$label: enable launched by $launching on the free $clock"
    } else {
        judge 1 "$label: enable launched by $launching and [expr {$registers - 1}] more registers, all on the free $clock"
    }
}

# Every register clock pin with its clock port and the gates above it
set clock_of_sink [dict create]
foreach {clock clock_sinks} [list ch_clk $sinks fab_clk $fab_sinks] {
    dict for {pin tags} $clock_sinks {
        dict set clock_of_sink $pin [list $clock {*}$tags]
    }
}

# Regional gates: clock arrival and enable timing
set gate_rows {}
set arrivals {}
foreach region $regional_gates {
    set cells [get_cells -quiet $region.*]
    set gate_cell ""
    foreach cell $cells {
        if {[get_property $cell is_clock_gate]} {
            set gate_cell $cell
        }
    }
    if {$gate_cell eq ""} {
        judge 0 "$region: no clock gate found"
        continue
    }
    set name [get_full_name $gate_cell]
    set clock_pin [get_pins $name/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    lappend arrivals $arrival
    set behind 0
    foreach tags [dict values $sinks] {
        if {[lindex $tags 0] eq $name} {
            incr behind
        }
    }

    set setup [time_enable $region $name]
    if {$setup eq ""} {
        continue
    }
    set slack [get_property $setup slack]
    judge [expr {$slack >= 0}] [format "%s: enable setup slack %.3f ns, gate clock at %.3f ns" $region $slack $arrival]
    check_enable_launch $region $name $setup

    set location [[sta::sta_to_db_inst $gate_cell] getLocation]
    lappend gate_rows [list $region $name {*}$location $arrival [get_property $clock_pin arrival_min_rise] $behind]
}

# Spread of the gate clock pins
if {[llength $arrivals] == [llength $regional_gates]} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    judge [expr {$spread <= $gate_spread_limit}] [format "gate clock pins within %.0f ps (limit %.0f)" \
        [expr {1000 * $spread}] [expr {1000 * $gate_spread_limit}]]
}

# Load gates: every other clock gate, on either clock
# Each hangs below a regional gate or straight from its clock's tree, and its enable is timed as a regional gate's.
set load_rows {}
set load_gates 0
set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set cell [sta::db_to_sta_inst $inst]
    if {![get_property $cell is_clock_gate]} {
        continue
    }
    incr clock_gates
    set name [get_full_name $cell]
    if {[lindex [split $name .] 0] in $regional_gates} {
        continue
    }
    set label [regsub {\.[^.]+$} $name {}]
    incr load_gates
    if {![dict exists $reached_gates $name]} {
        judge 0 "$label: no clock port reaches $name/CLK"
        continue
    }
    lassign [dict get $reached_gates $name] clock regional
    set clock_pin [get_pins $name/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    set behind 0
    foreach tags [dict values [expr {$clock eq "ch_clk" ? $sinks : $fab_sinks}]] {
        if {[lindex $tags 1] eq $name} {
            incr behind
        }
    }

    set setup [time_enable $label $name]
    if {$setup eq ""} {
        continue
    }
    set slack [get_property $setup slack]
    set place [expr {$regional eq "" ? "on the free $clock" : "behind [regsub {\.[^.]+$} $regional {}]"}]
    judge [expr {$slack >= 0}] [format "%s: enable setup slack %.3f ns, gate clock at %.3f ns, %s" $label $slack $arrival $place]
    check_enable_launch $label $name $setup

    set regional_name [expr {$regional eq "" ? "none" : [regsub {\.[^.]+$} $regional {}]}]
    lappend load_rows [list $label $name $clock $regional_name {*}[$inst getLocation] $arrival \
        [get_property $clock_pin arrival_min_rise] $behind]
}
if {$load_gates} {
    puts "clock: $load_gates load gates, $load_gated ch_clk flops behind them, their trees among the pins for the slew"
}

# Slew on the clock tree
foreach {clock pins} [list ch_clk $tree_pins fab_clk $fab_tree_pins] {
    if {[llength $pins] == 0} {
        judge 0 "$clock tree: no pins to read the slew at"
        continue
    }
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {![dict exists $clock_slew_limits $clock]} {
        puts [format "      %s tree: worst slew %.3f ns at %s, %d pins, no clock-path limit in %s" \
            $clock $worst $worst_pin [llength $pins] [file tail $sdc_file]]
        continue
    }
    set limit [dict get $clock_slew_limits $clock]
    set over 0
    foreach pin $pins {
        if {[get_property $pin slew_max] > $limit} {
            incr over
        }
    }
    judge [expr {$over == 0}] [format "%s tree slew: %d of %d pins over %.3f ns, worst %.3f ns at %s" \
        $clock $over [llength $pins] $limit $worst $worst_pin]
}

# Write the gate and trunk figures for the trunk plan
# The trunk buffers are those between the ch_clk port and the gates' clock pins.
if {[info exists ::env(CLOCK_FIGURES)] && $::env(CLOCK_FIGURES) ne ""} {
    set trunk_rows {}
    set listed [dict create]
    foreach row $gate_rows {
        set pin [get_pins [lindex $row 1]/CLK]
        while {[set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] ne ""} {
            set inst [get_property $driver instance]
            set name [get_full_name $inst]
            if {![dict exists $listed $name]} {
                dict set listed $name 1
                lappend trunk_rows [list $name [get_property $inst ref_name] {*}[[sta::sta_to_db_inst $inst] getLocation]]
            }
            set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
        }
    }

    # Read the strip and corridor edges from the floorplan's sizes
    set floorplan [dict create]
    set summary [open $build_dir/floorplan.txt]
    foreach {key value} [read $summary] {
        dict set floorplan $key $value
    }
    close $summary
    set block_x0 [dict get $floorplan block_x0_um]
    set block_x1 [dict get $floorplan block_x1_um]
    set corridor_y0 [dict get $floorplan corridor_y0_um]
    set corridor_y1 [dict get $floorplan corridor_y1_um]

    # Name the part of the floorplan that holds a cell
    proc floorplan_part {name} {
        global block_x0 block_x1 corridor_y0 corridor_y1
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set box [[$block findInst $name] getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$centre_x < $block_x0} {
            return "west strip"
        } elseif {$centre_x > $block_x1} {
            return "east strip"
        } elseif {$centre_y > $corridor_y0 && $centre_y < $corridor_y1} {
            return corridor
        } elseif {$centre_y >= $corridor_y1} {
            return "bank 0 channel"
        }
        return "bank 1 channel"
    }

    # Write the figures whole or not at all
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set figures [open $::env(CLOCK_FIGURES).part w]
    puts $figures [list checkpoint $checkpoint]
    puts $figures [list spef $spef_file]
    puts $figures [list capacitance_unit $capacitance_unit]
    puts $figures [list corner $corner]
    puts $figures [list cell_view $cell_view]
    puts $figures [list mode $mode]
    if {[info exists spread]} {
        puts $figures [list spread [format %.4f $spread]]
    }
    puts $figures [list clock_gates $clock_gates]
    foreach row $gate_rows {
        lassign $row region name x y late early behind
        puts $figures [list gate $region [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
            [floorplan_part $name] [format %.4f $late] [format %.4f $early] $behind]
    }
    foreach row $load_rows {
        lassign $row label name clock regional x y late early behind
        puts $figures [list load $label $clock $regional [format %.2f [expr {double($x) / $dbu}]] \
            [format %.2f [expr {double($y) / $dbu}]] [floorplan_part $name] [format %.4f $late] [format %.4f $early] $behind]
    }
    foreach row [lsort -integer -index 2 $trunk_rows] {
        lassign $row name cell x y
        puts $figures [list trunk $name $cell [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
    }
    close $figures
    file rename -force $::env(CLOCK_FIGURES).part $::env(CLOCK_FIGURES)
    set load_count [expr {[llength $load_rows] ? ", [llength $load_rows] load gates" : ""}]
    puts "clock: gate figures written to $::env(CLOCK_FIGURES), [llength $gate_rows] gates$load_count, [llength $trunk_rows] trunk buffers"
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {$failures} {
    puts [format "clock: FAIL, %d misses in %s mode at %s, %.0f s" $failures $mode $cell_view $seconds]
    exit 1
}
puts [format "clock: PASS in %s mode at %s, %.0f s" $mode $cell_view $seconds]
