# percale_enc layout settings of the 138 MHz speed grade (release 1.3)
#
# Release 1.1's settings, read first and kept, with the grade's own constraints and floorplan inputs on top.
# The outline is release 1.1's: its routed cell area (routed_cell_area) sizes the die, and the pins are placed
# where release 1.1's routed layout has them.

source [file join [file dirname [info script]] .. .. flow config.tcl]

set grade_dir [file join $project_dir fast]

# Constraints
set sdc_func $grade_dir/constraints/func.sdc
set sdc_modes [dict create func $sdc_func shift $project_dir/constraints/shift.sdc]

# Floorplan: release 1.1's die, macro places, trunk and corridor come from the settings above; the pins from its
# routed layout (script written by scripts/pin_script.py)
set pin_script $grade_dir/flow/release_1_1_pins.tcl

# Area budget of the grade: routed standard cells, fill and decap aside, at most 56% of the core
set area_budget 771159.0

# Spare cells
# About 1% of the cells, in groups of every kind on a grid over the strips and pin channels, and larger groups at
# the register file, the sequencer and the channel output, which together hold release 1.2's change (4 flops,
# 28 gates, 16 ties and a repeater). Placed by flow/spares.tcl before detailed placement.
set spare_cells {
    flop sg13g2_dfrbpq_1 inv sg13g2_inv_1 buf sg13g2_buf_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
    and2 sg13g2_and2_1 xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 a21o sg13g2_a21o_1
    mux2 sg13g2_mux2_1 tiehi sg13g2_tiehi tielo sg13g2_tielo
}
set spare_mix {flop 1 inv 1 buf 1 nand2 1 nor2 1 and2 1 xor2 1 a21oi 1 o21ai 1 a21o 1 mux2 1 tiehi 1 tielo 1}
# Columns and rows of groups in each region. Two columns keep the channel groups clear of the column slot.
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

# Placement regions: release 1.1's, with each strip's channel reset repeater among its units
set placement_regions [dict create \
    west  [concat [dict get $placement_regions west] u_ch_reset_west.*] \
    bank0 [dict get $placement_regions bank0] \
    bank1 [dict get $placement_regions bank1] \
    east  [concat [dict get $placement_regions east] u_ch_reset_east.*]]

# SRAM clock lead
# With two-cycle reads the lead serves the SRAMs' input hold alone. 0.45 ns is the least that keeps one delay cell
# on nearly every data and mask pin (0.4 ns needed two on 796 pins), and it leaves the skew after the tree under
# 0.6 ns, which 0.5 ns missed by 17 ps there.
set macro_clock_lead 0.45

# Scan ports
# The grade's chains can end far from release 1.1's scan port places, so each chain drives its port through a
# buffer beside its last register.
set scan_out_buffer_cell sg13g2_buf_4
