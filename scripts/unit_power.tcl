# Unit of every cell of a routed database, for the power by unit
# Writes one line per placed cell: instance, master, row (the unit, or the kind of cell the layout flow added) and
# the unit that the vote gave a repair or delay cell. Fill cells are left out; the SRAMs are listed with their unit.

set database $::env(UNIT_DB)
set table_path $::env(UNIT_TABLE)
read_db $database
set block [ord::get_db_block]
puts "unit_power: $database read"

source [file join [file dirname [info script]] cell_units.tcl]
array set row_of {}
array set unit_of {}
set round [cell_units::assign $block unit_power row_of unit_of]
puts "unit_power: unnamed cells given a unit in $round rounds"

# The clock that reaches a cell: the clock gate or the port at the head of the buffers that drive its clock pin
array set source_of_net {}
proc clock_source {net} {
    global source_of_net
    if {$net eq "NULL"} {
        return ""
    }
    if {[info exists source_of_net($net)]} {
        return $source_of_net($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
            set source [clock_source [[$driver findITerm A] getNet]]
        } else {
            set source [regsub {\.u_cell$} [$driver getName] {}]
        }
    }
    set source_of_net($net) $source
    return $source
}

set table [open $table_path w]
puts $table "instance\tmaster\trow\tunit\tclock"
set written 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set row [expr {[info exists row_of($inst)] ? $row_of($inst) : ""}]
    set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : ""}]
    if {[$master isBlock]} {
        set row macro
    }
    # A register's or SRAM's clock pin, a clock gate's clock input, a clock buffer's input
    set clock ""
    foreach pin {CLK A_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            set clock [clock_source [$iterm getNet]]
        }
    }
    if {$row eq "clock tree" && $clock eq ""} {
        set clock [clock_source [[$inst findITerm A] getNet]]
    }
    puts $table [join [list [$inst getName] [$master getName] $row $unit $clock] \t]
    incr written
}
close $table
puts "unit_power: $written cells written to $table_path"
