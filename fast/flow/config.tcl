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
