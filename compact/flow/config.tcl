# percale_enc layout settings of the compact derivative (release 2.0)
#
# Release 1.1's settings, read first and kept, with the derivative's SRAM, floorplan, spares and clock settings on
# top. The constraints are release 1.1's.

source [file join [file dirname [info script]] .. .. flow config.tcl]

# Kit: four 1024x64 SRAMs in place of eight 512x64
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef $pdk_dir/sg13g2_sram/lef/$sram_master.lef
set corner_libs [dict create \
    slow [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $pdk_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $pdk_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Constraints
set sdc_modes [dict create func $sdc_func shift $project_dir/constraints/shift.sdc]

# Floorplan
# Each bank is one row of two macros, bank 0 flush with the core's north edge and bank 1 with its south edge, their
# pins facing the middle band. The outline is frozen on the routed cell area of the trial layout at RTL freeze,
# fill aside.
set macro_count 4
set routed_cell_area 677947.0
set area_budget 756169.0

# Pins keep release 1.1's sides and order, placed anew along the derivative's shorter edges
# The order is read from the script that places release 1.1's pins, on release 1.1's die of 2,745.0 x 1,372.5 um.
set pin_order_script $project_dir/fast/flow/release_1_1_pins.tcl
set pin_order_die {2745.0 1372.5}
set pin_pitch_east_west 0.84
set pin_pitch_south 0.96
# Shares of its edge that a pin group keeps to (AHB in the west's upper third, the stream in its lower third)
set pin_bands {ahb_* {0.6667 1.0} s_axis_* {0.0 0.3333}}

# Spare cells
# About 1% of the cells, as in release 1.3: groups of every kind on a grid over the strips and pin channels, and
# larger groups at the register file, the sequencer and the channel output. Placed by flow/spares.tcl before
# detailed placement.
set spare_cells {
    flop sg13g2_dfrbpq_1 inv sg13g2_inv_1 buf sg13g2_buf_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
    and2 sg13g2_and2_1 xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 a21o sg13g2_a21o_1
    mux2 sg13g2_mux2_1 tiehi sg13g2_tiehi tielo sg13g2_tielo
}
set spare_mix {flop 1 inv 1 buf 1 nand2 1 nor2 1 and2 1 xor2 1 a21oi 1 o21ai 1 a21o 1 mux2 1 tiehi 1 tielo 1}
set spare_grid {west {2 4} bank0 {2 1} bank1 {2 1} east {2 2}}
set spare_groups {
    regs {
        near u_regs.ahb_hrdata*
        mix {flop 2 inv 1 buf 1 nand2 4 nor2 2 and2 3 xor2 1 a21oi 1 o21ai 1 a21o 11 mux2 2 tiehi 9 tielo 9}
    }
    sequencer {
        near u_sequencer.u_record_sync.* clock u_sequencer.u_record_sync.*
        mix {flop 4 inv 1 buf 2 nand2 1 nor2 1 and2 1 xor2 1 a21oi 1 o21ai 1 a21o 1 mux2 1 tiehi 1 tielo 1}
    }
    output {
        near u_modulator.u_final.chan_bits*
        mix {flop 2 inv 1 buf 1 nand2 1 nor2 1 and2 3 xor2 13 a21oi 1 o21ai 1 a21o 1 mux2 2 tiehi 1 tielo 1}
    }
}
set spare_row_width 30.0

# Corridor
# Once the tree is built, the corridor's free sites are blocked, so that no repair buffer is placed there.
set corridor_closed_after_tree 1

# Clock tree
# Each bank clocks two SRAMs, whose clock pins face the channel beside the corridor.
set macros_per_bank 2
# The SRAM clocks lead the bank flops by 0.45 ns, not release 1.1's 0.5 ns. With 0.5 ns and the bank flops' spread,
# a layout read 0.623 ns of skew at sign-off against the 0.6 ns limit, while hold into the SRAMs kept +0.107 ns at
# the fast corner and +0.173 ns at the slow one, and the hold repair covers the rest with its delay cells.
set macro_clock_lead 0.45

# Scan ports
# The chains can end far from their scan ports, so each chain drives its port through a buffer beside its last
# register.
set scan_out_buffer_cell sg13g2_buf_4

# Placement
# The regions cover the whole core, so a buffer that the placer's own repair adds belongs to no region and finds
# room only in the margins between them, where it stalls the overflow. The placer's repairs are therefore left
# virtual, and the repair after placement buffers the design.
set place_keep_overflow 0
