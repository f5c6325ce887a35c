# percale_enc layout settings of the low-power 138 MHz grade (release 1.5)
#
# The grade's settings (release 1.3's), read first and kept, with the release's own on top.

source [file join [file dirname [info script]] .. .. fast flow config.tcl]

set release_dir [file join $project_dir fast_lp]
