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
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Constraints
set sdc_func $project_dir/constraints/func.sdc

# Floorplan
set target_utilization 0.56
set die_aspect 2.0
set core_margin 30.0
set macro_count 8
set macro_slot 40.0
set macro_corridor 40.0
set macro_halo 2.0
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
set place_seed 1
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5
set wire_rc_signal_layer Metal3
set wire_rc_clock_layer Metal5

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
    }
    set_dont_use $dont_use
}

# Run the router's own steps for a stage, where the tool set gives any
proc run_hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        puts "hook: $name"
        uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
    }
}

# Print slack, area and utilization, and write the worst paths
proc report_stage {stage} {
    global build_dir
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
    estimate_parasitics -placement
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "place: %s cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
        $stage $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts [format "place: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (ideal clocks)" $stage $wns $tns $hold]
    report_checks -path_delay max -group_path_count 50 -format end > $build_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 5 > $build_dir/$stage.paths.rpt
}
