# percale_enc metal-only change: spare cells reconnected

# Settings: release 1.1's, or those that FLOW_CONFIG names
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : [file join [file dirname [info script]] config.tcl]}]

set change_list $::env(CHANGE_LIST)
set change_dir $::env(CHANGE_DIR)
file mkdir $change_dir

open_stage $build_dir/final.odb
set block [ord::get_db_block]

# Read the change list
set nets {}
set connects {}
set rewires {}
set uses {}
set list_file [open $change_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set entry [lindex $line 0]
    switch -- [lindex $entry 0] {
        net     { lappend nets [lrange $entry 1 end] }
        use     { lappend uses [lrange $entry 1 end] }
        connect { lappend connects [lrange $entry 1 end] }
        rewire  { lappend rewires [lrange $entry 1 end] }
        default { error "metal: unknown entry '$entry' in $change_list" }
    }
}
close $list_file
puts "metal: [llength $uses] spares, [llength $nets] nets, [llength $connects] connections, [llength $rewires] rewires"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

# Note every cell's master and place, to show at the end that none changed
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Create the new nets
foreach entry $nets {
    lassign $entry name reason
    if {[$block findNet $name] ne "NULL"} {
        error "metal: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Connect the spares
# An input leaves the tie net that held it, and an output must have been open.
set spare_names [lmap entry $uses {lindex $entry 0}]

# The spares and their tie nets are kept from the flow's repair by dont_touch, which also bars this edit
foreach name $spare_names {
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}
foreach entry $connects {
    lassign $entry inst_name pin net_name
    if {$inst_name ni $spare_names} {
        error "metal: $inst_name is not a spare of the change"
    }
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$iterm isOutputSignal] || ![string match spare_*_input_tie*_net [$old getName]]} {
            error "metal: $inst_name/$pin is on [$old getName], not on a spare input tie"
        }
        $iterm disconnect
        touch $old
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

# Keep the used spares from later repair as the flow kept them
foreach name $spare_names {
    [find_inst $name] setDoNotTouch 1
}

# Move the changed endpoints to their new nets
foreach entry $rewires {
    lassign $entry inst_name pin old_name new_name reason
    set old [find_net $old_name]
    set new [find_net $new_name]
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $old} {
        error "metal: $inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect $new
    touch $old
    touch $new
}

# Take the wires off the touched nets
# The change keeps Metal5 and the layers above it, so a touched net must not reach Metal5 (a via's top layer counts).
set held_layers {Metal5 TopMetal1 TopMetal2}
set touched_file [open $change_dir/touched.txt w]
set rerouted 0
dict for {name net} $touched {
    puts $touched_file $name
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [[$via getTopLayer] getName] : [[[$shape getVia] getTopLayer] getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in $held_layers} {
            error "metal: touched net $name has wiring on $layer, which the change keeps"
        }
    }
    odb::dbWire_destroy $wire
    incr rerouted
}
close $touched_file
puts "metal: [dict size $touched] nets touched, $rerouted of them had wires"

# Show that no cell changed master, place or orientation
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "metal: $changed cells changed, [llength [$block getInsts]] cells against [dict size $cells_before]"
}
puts "metal: [dict size $cells_before] cells, none added, moved or changed"

write_db $change_dir/reconnect.odb
write_def $change_dir/reconnect.def
puts "metal: reconnected"
