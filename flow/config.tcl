# percale_enc layout settings

set design percale_enc
set build_dir $::env(BUILD_DIR)
set project_dir [file normalize [file join [file dirname [info script]] ..]]

# Kit
set pdk_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_lef $pdk_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $pdk_dir/sg13g2_sram/lef/$sram_master.lef
set corner_libs [dict create \
    slow [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $pdk_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $pdk_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set site CoreSite
set rcx_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Constraints
set sdc_func $project_dir/constraints/func.sdc

# Floorplan
set target_utilization 0.56
set routed_cell_area 772524.0
set die_aspect 2.0
set core_margin 30.0
set macro_count 8
set macro_slot 40.0
set macro_corridor 40.0
# The halo keeps the n-well of the cells beside an SRAM 1.8 um from the SRAM's own (the kit's NW.b1), which
# 2 um missed on rows whose top falls just under the halo.
set macro_halo 2.5
set west_strip_share 0.5
set pin_layer_east_west Metal3
set pin_layer_south Metal2
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set ring_layers {TopMetal1 TopMetal2}
set ring_width 4.8
set ring_spacing 5.0
set ring_offset 4.0
set strap_width_tm1 4.8
set strap_width_tm2 4.8
set strap_pitch 100.0
set strap_offset 40.0
set rail_width 0.44
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 15.0

# Scan
set scan_chains_ch 8
set scan_chains_fab 2
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set synchronizer_first_stage {*stage1_q*}

# Placement
set place_density 0.62
# The placer keeps the buffers of its second timing repair alone. Those of the first are placed before the cells
# settle, and the repair behind the tree took out most of them again.
set place_keep_overflow 0.18
set place_seed 1

# Placement regions by unit, as the data flow places them
# Registers keep their module's name, so each unit is found by its registers, and its unnamed logic by what it
# connects to. The bank registers sit in their own pin channel, the input, encoders and control in the west strip, and the
# frame builder and modulator in the east strip.
set placement_regions {
    west  {u_stream_in.* u_ldc.* u_bis.* u_regs.* u_sequencer.* u_ch_reset_sync.* u_fab_reset_to_ch.* u_ch_reset_to_fab.*}
    bank0 {u_buffer.u_bank0.*}
    bank1 {u_buffer.u_bank1.*}
    east  {u_frame_builder.* u_modulator.*}
}
set port_regions {
    west {ahb_* s_axis_* irq fab_* ch_rst_n}
    east {chan_*}
}
set label_fanout_limit 32
set region_margin 4.0
# Room kept free at the clock pin and the corridor mouths, where the trunk, the arm ends and the gates are placed
set trunk_keepout_width 60.0
set trunk_keepout_height 40.0
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5
set wire_rc_signal_layer Metal3
set wire_rc_clock_layer Metal5

# Ties
# Eight loads meet the fanout limit of the constraints, and 25 um from the centre spans eight SRAM BIST pins at 5.6 um.
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set tie_fanout 8
set tie_distance 25.0

# Clock tree
# The trunk buffers are spaced for the slow corner's slew on a double-width Metal5 wire.
set clock_regions {ldc bis bank0 bank1 frame mod}
set clock_gate_cell sg13g2_slgcp_1
set trunk_buffer_cell sg13g2_buf_16
set bank_padding_cell sg13g2_buf_16
set bank_root_offset 10.0
set bank_padding_room 24.0
set trunk_stage_length 640.0
set trunk_pin_offset 10.0
set gate_mouth_offset 20.0
set trunk_rule trunk_double
set trunk_rule_layers Metal4:Metal5
# The leaves may take sg13g2_buf_1 where its slew stays within the limit.
set leaf_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The fabric clock's tree keeps sg13g2_buf_2 and up, so that its pin sees one root buffer.
set fabric_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_fanout 8
set leaf_cluster_diameter 60.0
set leaf_max_slew 0.2
set leaf_padding_cell sg13g2_buf_4
set leaf_padding_step 0.08
set leaf_padding_rounds 12
set macro_root_cell sg13g2_buf_16
set macro_leaf_cell sg13g2_buf_8
set macro_root_choices {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_leaf_choices {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The SRAMs need about 1.0 ns of hold on data and mask at the slow corner. Their clocks lead the banks' flops, and
# the bank trees run later than the others, so that one delay cell on each SRAM input covers the rest.
set macro_clock_lead 0.5
set bank_clock_lag 0.2
set macro_input_delay_cells {A_DIN* sg13g2_dlygate4sd3_1 A_BM* sg13g2_dlygate4sd3_1 A_ADDR* sg13g2_dlygate4sd3_1}
set gate_spread_limit 0.15
set setup_margin 0.0
# Hold is repaired on extracted wires, which read hold slack 3 to 37 ps below sign-off's in releases 1.0 and 1.1.
set hold_margin 0.03

# Ports
# Every port that switches gets a buffer of its own, and the buffers stay through later repairs.
# The clock ports feed their trees and the ports held by case analysis are left to the port repair hook.
set port_buffer_cell sg13g2_buf_4
set port_buffer_loads {sg13g2_buf_* sg13g2_dlygate* sg13g2_antennanp}
set case_ports {scan_en test_mode}
set unbuffered_ports [concat {ch_clk fab_clk} $case_ports]

# Routing
# Metal2 and Metal3 keep most of their room for pin access, which speeds up the detailed route.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode_cell sg13g2_antennanp
set antenna_ratio_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Routed repair
# The kit's extraction rules are nominal. Sign-off takes the slow corner's wire capacitance 12% up and the fast
# corner's 12% down, so the repair reads its extracted wires the same way.
set corner_capacitance_scale [dict create slow 1.12 fast 0.88]
set eco_rounds 4
# New nets are timed on estimates until the next extraction, so limits are repaired with a margin.
set eco_limit_margin 10
# Area is recovered on the first extraction down to this setup slack at the slow corner.
set recovery_setup_margin 0.5

# Final views
set python_exe [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set picture_width 1200

# Open a stage: kit, corners and the previous checkpoint
proc open_stage {checkpoint} {
    global tech_lef cell_lef sram_lef corner_libs dont_use
    global wire_rc_signal_layer wire_rc_clock_layer signal_layers clock_layers
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    if {$checkpoint eq ""} {
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $sram_lef
    } else {
        read_db $checkpoint
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_wire_rc -signal -layer $wire_rc_signal_layer
        set_wire_rc -clock -layer $wire_rc_clock_layer
        run_hook estimates
    }
    set_dont_use $dont_use
}

# Read the sizes that the floorplan stage wrote
proc read_floorplan_sizes {} {
    set sizes [dict create]
    set summary [open $::build_dir/floorplan.txt]
    foreach {key value} [read $summary] {
        dict set sizes $key $value
    }
    close $summary
    return $sizes
}

# Run the router's own steps for a stage, where the tool set gives any
proc run_hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        puts "hook: $name"
        uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
    }
}

# Extract the routed wires and give each corner its own scaled copy
proc read_extracted_parasitics {stem} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $stem.spef
    set file [open $stem.spef]
    set text [read $file]
    close $file
    dict for {corner scale} $::corner_capacitance_scale {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "$stem.spef gives capacitance in another unit"
        }
        set file [open $stem.$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $stem.$corner.spef
    }
}

# Put a buffer between each switching port and the logic behind it
# The buffer is kept from later repairs, and a new one waits at its port for the
# next legalization.
proc buffer_lone_ports {stage} {
    global port_buffer_cell port_buffer_loads unbuffered_ports
    set db [ord::get_db]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set added {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$name in $unbuffered_ports || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$master getName]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [$master getName]
            }
        }
        set buffered 1
        foreach master [expr {[$bterm getIoType] eq "INPUT" ? $loads : [list $driver]}] {
            set known 0
            foreach pattern $port_buffer_loads {
                set known [expr {$known || [string match $pattern $master]}]
            }
            set buffered [expr {$buffered && $known}]
        }
        set others [lsearch -all -inline -not -exact $loads $::antenna_diode_cell]
        set alone [expr {$buffered && ([$bterm getIoType] eq "INPUT" || [llength $others] == 0)}]
        if {$alone} {
            continue
        }

        # Split the logic off the port's net through a new buffer
        # The port keeps its net, whose name the netlist gives to the port itself.
        set base [regsub -all {[][]} $name _]
        set logic_net [odb::dbNet_create $block port_${base}_${stage}]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $logic_net
        }
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] port_buffer_${base}_${stage}]
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $logic_net
        } else {
            [$buffer findITerm A] connect $logic_net
            [$buffer findITerm X] connect $net
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        lappend added $name
    }
    puts "[lindex [split $stage _] 0]: [llength $added] ports buffered alone[expr {[llength $added] ? ": [join $added {, }]" : ""}]"
    return [llength $added]
}

# Remove combinational cells whose outputs drive nothing
# Repair can leave a buffer or gate behind whose loads it moved elsewhere. Such a cell has no
# wire to extract and serves no function. Registers, gates, ties and macros stay, since they
# keep their names for the RTL check.
proc remove_unloaded_cells {stage} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]
                || [regexp {_(s?df|dl[hl]|s?lgcp|tie|antenna|fill|decap)} [$master getName]]} {
                continue
            }
            set outputs 0
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                incr loads [llength [$net getBTerms]]
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {$outputs == 0 || $loads > 0} {
                continue
            }
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            puts "$stage: removing [$inst getName] ([$master getName]), which drives nothing"
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
            set found 1
        }
    }
    puts "$stage: $removed cells that drove nothing removed"
}

# Print slack, area and utilization, and write the worst paths
proc report_stage {stage {parasitics -placement}} {
    global build_dir
    set prefix [lindex [split $stage _] 0]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$parasitics ne ""} {
        estimate_parasitics $parasitics
    }
    set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]
    puts [format "%s: %s cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
        $prefix $stage $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    if {$clocks eq "ideal"} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (ideal clocks)" $prefix $stage $wns $tns $hold]
    } else {
        foreach corner [dict keys $::corner_libs] {
            set scene [sta::find_scene $corner]
            set figures {}
            foreach {check min_max} {setup max hold min} {
                lappend figures $check \
                    [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
                    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
            }
            puts [format "%s: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns (propagated clocks)" \
                $prefix $stage $corner {*}[lrange $figures 1 2] {*}[lrange $figures 4 5]]
        }
    }
    report_checks -path_delay max -group_path_count 50 -format end > $build_dir/$stage.timing.rpt
    report_checks -path_delay min -group_path_count 50 -format end > $build_dir/$stage.hold.rpt
    report_checks -path_delay max -group_path_count 5 > $build_dir/$stage.paths.rpt
}

# Follow a clock net down through buffers and list the clock pins at its ends
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
            lappend sinks {*}[clock_sinks [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Mean, least and greatest late arrival at a list of pins, in ns
proc late_arrivals {iterms} {
    set values [lmap iterm $iterms {get_property [sta::db_to_sta_pin $iterm] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Print the channel clock's insertion delay, skew, gate spread and SRAM lead, and the share of gated flops
proc report_clock_tree {stage} {
    global clock_regions clock_gate_cell build_dir
    set prefix [lindex [split $stage _] 0]
    set block [ord::get_db_block]
    set gate_pins {}
    set flops {}
    set macros {}
    set gated 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend gate_pins [$inst findITerm CLK]
            foreach iterm [clock_sinks [[$inst findITerm GCLK] getNet]] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lappend macros $iterm
                } else {
                    lappend flops $iterm
                    incr gated
                }
            }
        }
    }
    set free {}
    foreach iterm [clock_sinks [[$block findBTerm ch_clk] getNet]] {
        if {[[[$iterm getInst] getMaster] getName] ne $clock_gate_cell} {
            lappend free $iterm
        }
    }
    lassign [late_arrivals [concat $flops $free]] flop_mean flop_min flop_max
    lassign [late_arrivals $macros] macro_mean macro_min macro_max
    lassign [late_arrivals $gate_pins] gate_mean gate_min gate_max
    set insertion [expr {max($flop_max, $macro_max)}]
    set skew [expr {$insertion - min($flop_min, $macro_min)}]
    puts [format "%s: ch_clk insertion %.3f ns, skew %.3f ns with SRAMs, %.3f ns among flops (slow, late)" \
        $prefix $insertion $skew [expr {$flop_max - $flop_min}]]
    puts [format "%s: ch_clk gate pins %.3f to %.3f ns, spread %.3f ns; SRAMs %.3f to %.3f ns, %.3f ns ahead of the flops' mean" \
        $prefix $gate_min $gate_max [expr {$gate_max - $gate_min}] $macro_min $macro_max [expr {$flop_mean - $macro_mean}]]
    puts [format "%s: ch_clk %d of %d flops behind a gate (%.1f%%)" \
        $prefix $gated [expr {$gated + [llength $free]}] [expr {100.0 * $gated / ($gated + [llength $free])}]]
    set report [open $build_dir/$stage.clock.rpt w]
    foreach iterm [concat $gate_pins $macros] {
        set pin [sta::db_to_sta_pin $iterm]
        puts $report [format "%-50s %.3f %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $report
    foreach corner [dict keys $::corner_libs] {
        report_clock_latency -scenes $corner >> $build_dir/$stage.clock.rpt
        report_clock_skew -scenes $corner >> $build_dir/$stage.clock.rpt
    }
}

source [file join $project_dir flow ties.tcl]
