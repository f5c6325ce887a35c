# Functional constraints with exceptions on three gate enables

source constraints/func.sdc

# Give the modulator's enable two cycles
set_multicycle_path -setup 2 -to [get_pins u_cg_mod.u_cell/GATE]
set_multicycle_path -hold 1 -to [get_pins u_cg_mod.u_cell/GATE]

# Leave the BIS enable untimed
set_false_path -to [get_pins u_cg_bis.u_cell/GATE]

# Bound the LDC enable by a path delay in place of its clock
set_max_delay 6.0 -to [get_pins u_cg_ldc.u_cell/GATE]
