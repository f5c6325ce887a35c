# percale_enc layout settings of release 1.4
#
# The grade's settings (release 1.3's), read first and kept, with the release's own constraints on top.

source [file join [file dirname [info script]] .. .. fast flow config.tcl]

# Constraints
set sdc_func [file join $project_dir eco_fast constraints func.sdc]
set sdc_modes [dict create func $sdc_func shift $project_dir/constraints/shift.sdc]

# The change starts from release 1.3's layout under release 1.3's constraints, since the release's own name the
# event reset synchronizer that the change adds.
set change_start_sdc [file join $project_dir fast constraints func.sdc]
