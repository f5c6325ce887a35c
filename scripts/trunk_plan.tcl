# Clock trunk plan

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh trunk_plan.tcl PLAN SLOW_FIGURES FAST_FIGURES"
    exit 1
}
lassign $argv plan_file slow_file fast_file

# Name each gate's region
set regions [dict create \
    u_cg_ldc {input and LDC encoder} \
    u_cg_bis {BIS encoder} \
    u_cg_bank0 {buffer bank 0} \
    u_cg_bank1 {buffer bank 1} \
    u_cg_frame {frame builder} \
    u_cg_mod modulator]

# Stop without touching the plan
proc fail {text} {
    puts "trunk plan: FAIL, $text, so the plan was not written"
    exit 1
}

# Read one corner's figures
# Every field and every gate must be there, because a gap would leave a blank in the plan.
proc read_figures {corner file_name} {
    if {![file isfile $file_name]} {
        fail "no $corner figures at $file_name"
    }
    set file [open $file_name]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set figures [dict create gates {} loads {} trunk {}]
    foreach line $lines {
        if {[catch {llength $line}] || [llength $line] == 0} {
            fail "unparsed line in $file_name: $line"
        }
        set values [lassign $line key]
        switch -- $key {
            gate {
                if {[llength $values] != 7} {
                    fail "unparsed gate line in $file_name: $line"
                }
                dict set figures gates [lindex $values 0] [lrange $values 1 end]
            }
            load {
                if {[llength $values] != 9} {
                    fail "unparsed load gate line in $file_name: $line"
                }
                dict set figures loads [lindex $values 0] [lrange $values 1 end]
            }
            trunk {
                if {[llength $values] != 4} {
                    fail "unparsed trunk line in $file_name: $line"
                }
                dict lappend figures trunk $values
            }
            checkpoint - spef - capacitance_unit - corner - cell_view - mode - spread - clock_gates {
                dict set figures $key [lindex $values 0]
            }
            default {
                fail "unknown field $key in $file_name"
            }
        }
    }

    # Check the run that wrote them
    foreach key {checkpoint spef capacitance_unit corner cell_view mode spread clock_gates} {
        if {![dict exists $figures $key]} {
            fail "$file_name gives no $key"
        }
    }
    if {[dict get $figures corner] ne $corner || [dict get $figures mode] ne "func"} {
        fail "$file_name holds [dict get $figures mode] mode at [dict get $figures corner], not func mode at $corner"
    }
    set checkpoint [dict get $figures checkpoint]
    if {![file isfile $checkpoint] || [file mtime $file_name] < [file mtime $checkpoint]} {
        fail "$file_name is older than $checkpoint or the checkpoint is gone"
    }

    # Check every gate's figures
    foreach gate [dict keys $::regions] {
        if {![dict exists $figures gates $gate]} {
            fail "$file_name has no figures for $gate"
        }
        lassign [dict get $figures gates $gate] x y strip late early pins
        foreach value [list $x $y $late $early] {
            if {![string is double -strict $value]} {
                fail "$file_name gives $gate a figure that is not a number: $value"
            }
        }
        if {![string is integer -strict $pins] || $pins <= 0} {
            fail "$file_name gives $gate $pins clock pins"
        }
        if {$strip eq ""} {
            fail "$file_name places $gate nowhere"
        }
    }

    # Check every load gate's figures, and that every clock gate of the layout has a line
    dict for {gate values} [dict get $figures loads] {
        lassign $values clock regional x y strip late early pins
        if {$clock ni {ch_clk fab_clk} || ($regional ne "none" && ![dict exists $::regions $regional])} {
            fail "$file_name puts $gate on $clock behind $regional"
        }
        foreach value [list $x $y $late $early] {
            if {![string is double -strict $value]} {
                fail "$file_name gives $gate a figure that is not a number: $value"
            }
        }
        if {![string is integer -strict $pins] || $pins <= 0} {
            fail "$file_name gives $gate $pins clock pins"
        }
        if {$strip eq ""} {
            fail "$file_name places $gate nowhere"
        }
    }
    set listed [expr {[dict size $::regions] + [dict size [dict get $figures loads]]}]
    if {$listed != [dict get $figures clock_gates]} {
        fail "$file_name has figures for $listed gates, but the layout holds [dict get $figures clock_gates]"
    }
    if {[llength [dict get $figures trunk]] == 0} {
        fail "$file_name lists no trunk buffers"
    }
    puts "trunk plan: $corner figures from $file_name"
    return $figures
}

set slow [read_figures slow $slow_file]
set fast [read_figures fast $fast_file]
if {[dict get $slow checkpoint] ne [dict get $fast checkpoint]} {
    fail "the slow and fast figures come from different checkpoints"
}
if {[lsort [dict keys [dict get $slow loads]]] ne [lsort [dict keys [dict get $fast loads]]]} {
    fail "the slow and fast figures list different load gates"
}

# Write the plan whole or not at all
set plan [open $plan_file.part w]
puts $plan "Clock trunk plan"
puts $plan "================"
puts $plan ""
puts $plan "This file is generated by ``scripts/trunk_plan.tcl`` from the figures that ``scripts/clock_report.tcl``"
puts $plan "measures in func mode at the slow and fast corners (``make clock-report``). Do not edit it by hand."
puts $plan ""
puts $plan "ch_clk enters at the west pin and runs east along the trunk to the six regional clock gates,"
puts $plan "and a leaf tree hangs below each gate. The figures below are timed on ``[file tail [dict get $slow checkpoint]]`` in func"
puts $plan "mode with 5% OCV, with the parasitics extracted from its routed wires by the kit's rules."
puts $plan "The wire capacitance is scaled by [dict get $slow capacitance_unit] at the slow corner ([dict get $slow cell_view],"
puts $plan "``[file tail [dict get $slow spef]]``) and by [dict get $fast capacitance_unit] at the fast corner ([dict get $fast cell_view],"
puts $plan "``[file tail [dict get $fast spef]]``)."
puts $plan ""
puts $plan "Regional clock gates"
puts $plan "--------------------"
puts $plan ""
puts $plan "Locations are the lower left corners of the cells in microns. The clock pins of a gate are the"
puts $plan "register and SRAM clock pins in the leaf tree below it."
puts $plan ""
set rule "==========  =====================  ===========  ========  ========  =========="
puts $plan $rule
puts $plan "Gate        Region                 Placed in    x (um)    y (um)    Clock pins"
puts $plan $rule
dict for {gate region} $regions {
    lassign [dict get $slow gates $gate] x y strip late early pins
    puts $plan [format "%-10s  %-21s  %-11s  %8.2f  %8.2f  %10d" $gate $region $strip $x $y $pins]
}
puts $plan $rule
puts $plan ""
puts $plan "Arrivals are the late and early arrival of the clock at each gate's clock pin."
puts $plan [format "The late arrivals lie within %.0f ps of one another at the slow corner and within %.0f ps at the fast corner." \
    [expr {1000 * [dict get $slow spread]}] [expr {1000 * [dict get $fast spread]}]]
puts $plan ""
set rule "==========  ==============  ===============  ==============  ==============="
puts $plan $rule
puts $plan "Gate        Slow late (ns)  Slow early (ns)  Fast late (ns)  Fast early (ns)"
puts $plan $rule
dict for {gate region} $regions {
    set slow_late [lindex [dict get $slow gates $gate] 3]
    set slow_early [lindex [dict get $slow gates $gate] 4]
    set fast_late [lindex [dict get $fast gates $gate] 3]
    set fast_early [lindex [dict get $fast gates $gate] 4]
    puts $plan [format "%-10s  %14.3f  %15.3f  %14.3f  %15.3f" $gate $slow_late $slow_early $fast_late $fast_early]
}
puts $plan $rule
puts $plan ""

# List the load gates by clock, regional gate and name
set loads [dict get $slow loads]
set order {}
dict for {gate values} $loads {
    lassign $values clock regional
    lappend order [list $clock [lsearch -exact [concat [dict keys $regions] none] $regional] $gate]
}
set order [lsort -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $order]]]
if {[llength $order]} {
    puts $plan "Load gates"
    puts $plan "----------"
    puts $plan ""
    puts $plan "A load gate clocks one register group, which loads only on the edges that its gate passes. The gates on"
    puts $plan "ch_clk hang from the roots of their regional gates' trees, and those on fab_clk from the fabric clock's tree."
    puts $plan "Locations and clock pins are given as for the regional gates, and a regional gate's clock pins above"
    puts $plan "include those behind its load gates."
    puts $plan ""
    set rule "========================================  =======  ==========  ==============  ========  ========  =========="
    puts $plan $rule
    puts $plan "Gate                                      Clock    Behind      Placed in       x (um)    y (um)    Clock pins"
    puts $plan $rule
    foreach entry $order {
        set gate [lindex $entry 2]
        lassign [dict get $loads $gate] clock regional x y strip late early pins
        puts $plan [format "%-40s  %-7s  %-10s  %-14s  %8.2f  %8.2f  %10d" $gate $clock $regional $strip $x $y $pins]
    }
    puts $plan $rule
    puts $plan ""
    puts $plan "Arrivals are the late and early arrival of the clock at each load gate's clock pin."
    puts $plan ""
    set rule "========================================  ==============  ===============  ==============  ==============="
    puts $plan $rule
    puts $plan "Gate                                      Slow late (ns)  Slow early (ns)  Fast late (ns)  Fast early (ns)"
    puts $plan $rule
    foreach entry $order {
        set gate [lindex $entry 2]
        lassign [dict get $slow loads $gate] clock regional x y strip slow_late slow_early
        lassign [dict get $fast loads $gate] clock regional x y strip fast_late fast_early
        puts $plan [format "%-40s  %14.3f  %15.3f  %14.3f  %15.3f" $gate $slow_late $slow_early $fast_late $fast_early]
    }
    puts $plan $rule
    puts $plan ""
}

puts $plan "Trunk buffers"
puts $plan "-------------"
puts $plan ""
puts $plan "These are the buffers between the ch_clk pin and the gates' clock pins, from west to east."
puts $plan ""
set rule "==================================  ================  ========  ========"
puts $plan $rule
puts $plan "Instance                            Cell              x (um)    y (um)"
puts $plan $rule
foreach row [dict get $slow trunk] {
    lassign $row name cell x y
    puts $plan [format "%-34s  %-16s  %8.2f  %8.2f" $name $cell $x $y]
}
puts $plan $rule
close $plan
file rename -force $plan_file.part $plan_file
set load_count [expr {[llength $order] ? " and [llength $order] load gates" : ""}]
puts "trunk plan: written to $plan_file, [dict size $regions] gates$load_count at slow and fast, [llength [dict get $slow trunk]] trunk buffers"
