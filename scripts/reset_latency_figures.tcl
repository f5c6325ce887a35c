# Channel reset latency figures

# Edges are counted at the clock pins: edge 1 is the first rising edge after the fall of ch_rst_n at its pin,
# and edge 0 the last one at or before it.

proc give_up {text} {
    puts "FAIL  $text"
    puts "reset: FAIL, no figures"
    exit 1
}

if {$argc != 2} {
    give_up "figures: give the slow and the fast corner's figure files"
}

# Read both corners
set corners {}
foreach {expected path} [list slow [lindex $argv 0] fast [lindex $argv 1]] {
    if {![file isfile $path] || [file size $path] == 0} {
        give_up "figures: $path is missing or empty"
    }
    set outputs {}
    set syncs {}
    set values [dict create]
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        set rest [lassign $line key]
        switch -- $key {
            output {
                lassign $rest name late early setup_end hold_end register
                lappend outputs [list $name $late $early $setup_end $hold_end]
            }
            sync {
                lappend syncs $rest
            }
            default {
                dict set values $key $rest
            }
        }
    }
    close $file
    foreach key {corner clear_arcs ch_period fab_period ready} {
        if {![dict exists $values $key]} {
            give_up "figures: $path has no $key line"
        }
    }
    if {[dict get $values corner] ne $expected} {
        give_up "figures: $path holds the [dict get $values corner] corner, not the $expected corner"
    }
    if {[dict get $values clear_arcs] != 1} {
        give_up "figures: $path was measured without the clear arcs"
    }
    if {[llength $outputs] != 14 || [llength $syncs] != 2} {
        give_up "figures: $path holds [llength $outputs] outputs and [llength $syncs] synchronizers, not 14 and 2"
    }
    foreach row [concat $outputs $syncs [list [lrange [dict get $values ready] 1 end]]] {
        foreach number [lrange $row 1 end] {
            if {![string is double -strict $number]} {
                give_up "figures: unparsed figure '$number' in $path"
            }
        }
    }
    dict set corners $expected [dict create outputs $outputs syncs $syncs ch_period [dict get $values ch_period] \
        fab_period [dict get $values fab_period] ready [dict get $values ready]]
}

# Channel outputs at each corner
# A word captured at edge k is 0 where every pin settles by the setup end of the unit's window at that edge, for a
# fall just before edge 1. It is whole where no pin moves before the hold end of the window, for a fall just after
# edge 0, since edge k then stands k periods after the fall.
# The pins of one die move within the corner's spread, so where that is shorter than the gap between two of the
# unit's windows, a single reset leaves at most one word mixed.
set sure_edge 1
set whole_edge ""
set mixed_words 1
set last_ns 0.0
set first_ns ""
dict for {corner figures} $corners {
    set period [dict get $figures ch_period]
    set latest ""
    set earliest ""
    set sure_need -1e9
    set whole_room ""
    set window_open ""
    set window_close ""
    foreach row [dict get $figures outputs] {
        lassign $row name late early setup_end hold_end
        if {$latest eq "" || $late > [lindex $latest 1]} {
            set latest [list $name $late]
        }
        if {$earliest eq "" || $early < [lindex $earliest 1]} {
            set earliest [list $name $early]
        }
        set sure_need [expr {max($sure_need, $late - $setup_end)}]
        set whole_room [expr {$whole_room eq "" ? $early - $hold_end : min($whole_room, $early - $hold_end)}]
        set window_open [expr {$window_open eq "" ? $setup_end : min($window_open, $setup_end)}]
        set window_close [expr {$window_close eq "" ? $hold_end : max($window_close, $hold_end)}]
    }
    set spread [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set gap [expr {$period - ($window_close - $window_open)}]
    if {$spread >= $gap} {
        set mixed_words 2
    }
    set corner_sure [expr {1 + max(0, int(ceil($sure_need / $period)))}]
    set corner_whole [expr {int(floor($whole_room / $period))}]
    puts [format "reset: %s corner: chan_* clear from %.3f ns (%s, early) to %.3f ns (%s, late) after ch_rst_n falls, spread %.3f ns" \
        $corner [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] $spread]
    puts [format "reset: %s corner: the unit's window spans %.3f to %.3f ns about each edge, leaving %.3f ns between two windows" \
        $corner $window_open $window_close $gap]
    puts [format "reset: %s corner: the last pin needs %.3f ns before a ch_clk edge captures it (period %.3f ns), so edge %d is 0; words up to edge %d are whole" \
        $corner $sure_need $period $corner_sure $corner_whole]
    set sure_edge [expr {max($sure_edge, $corner_sure)}]
    set whole_edge [expr {$whole_edge eq "" ? $corner_whole : min($whole_edge, $corner_whole)}]
    set last_ns [expr {max($last_ns, [lindex $latest 1])}]
    set first_ns [expr {$first_ns eq "" ? [lindex $earliest 1] : min($first_ns, [lindex $earliest 1])}]
}

# Fabric side at each corner
# A first stage surely holds the reset at an edge that reaches its clock pin a setup time after the last arrival
# of the fall, and can hold it from an edge that reaches the pin before the first arrival has passed its hold time.
# The second stage follows one edge later and the tready register loads 0 at the edge after that.
set ready_sure 0
set ready_first ""
set ready_late 0.0
dict for {corner figures} $corners {
    set period [dict get $figures fab_period]
    set corner_sure ""
    set corner_first ""
    foreach row [dict get $figures syncs] {
        lassign $row sync late early setup hold clock_late clock_early
        set sure [expr {1 + max(0, int(ceil(($late + $setup - $clock_early) / $period)))}]
        set first [expr {int(floor(($early - $hold - $clock_late) / $period)) + 1}]
        puts [format "reset: %s corner: %s first stage holds the reset from edge %d at the earliest and from edge %d surely" \
            $corner $sync $first $sure]
        set corner_sure [expr {$corner_sure eq "" ? $sure : min($corner_sure, $sure)}]
        set corner_first [expr {$corner_first eq "" ? $first : min($corner_first, $first)}]
    }
    lassign [dict get $figures ready] register late early
    puts [format "reset: %s corner: s_axis_tready loads 0 at fab_clk edge %d to %d and falls at the pin %.3f to %.3f ns after it" \
        $corner [expr {$corner_first + 2}] [expr {$corner_sure + 2}] $early $late]
    set ready_sure [expr {max($ready_sure, $corner_sure + 2)}]
    set ready_first [expr {$ready_first eq "" ? $corner_first + 2 : min($ready_first, $corner_first + 2)}]
    set ready_late [expr {max($ready_late, $late)}]
}

if {$last_ns <= 0 || $first_ns <= 0 || $ready_late <= 0} {
    give_up "figures: a delay of zero"
}

# Figures for the chip
puts [format "reset: every chan_* pin is 0 at most %.3f ns after ch_rst_n falls, and none moves before %.3f ns" $last_ns $first_ns]
puts [format "reset: the word captured at ch_clk edge %d after the fall and every later word is 0" $sure_edge]
if {$sure_edge - 1 > $whole_edge} {
    puts [format "reset: words captured at edges %d to %d can hold any mix of cleared and old bits, with chan_valid high or low, at most %d of them in one reset" \
        [expr {$whole_edge + 1}] [expr {$sure_edge - 1}] $mixed_words]
}
puts [format "reset: the word captured at edge %d and every earlier word is whole" $whole_edge]
puts [format "reset: s_axis_tready loads 0 at fab_clk edge %d at the earliest and edge %d at the latest, and is low at the pin %.3f ns after it" \
    $ready_first $ready_sure $ready_late]
puts "reset: PASS"
