# Release 1.4: the register fields and sequencer mend of release 1.2 on the 138 MHz grade, as an engineering change
include = "signoff/percale_enc_fast_eco.limits.toml"
design = "build/fast_eco/source/fast/design.json"

# Three times the default time-outs for a block of this size; the mutant proofs keep a fixed limit
patience = 3

[files]
synth = "build/fast_eco/synth/synth.v"
def = "build/percale_enc_fast_eco/final.def"
gds = "build/percale_enc_fast_eco/final.gds"

# The change keeps release 1.3's routed layout: its ports and pins, its outline and every placed cell
[frozen]
start = "build/percale_enc_fast/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.4 is an engineering change on the routed layout of release 1.3, whose blocks around it are placed"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 500

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["fast/sim/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# A cluster aborted inside an encode group, then the next cluster recorded
[[extra_bench]]
top = "percale_enc_abort_tb"
files = ["fast/tb/percale_enc_abort_tb.sv"]
plusargs = ["+test=discard +seed=1", "+test=clear +seed=2"]

# Sequencer events at the end of frame 123 and of the closing cycle, and DISCARD swept across a commit
# (reset_skew forces an RTL register and runs in make event-tests alone)
[[extra_bench]]
top = "percale_enc_event_tb"
files = ["tb/percale_enc_event_tb.sv"]
plusargs = ["+test=discard_sweep +seed=1", "+test=discard_sweep_older +seed=2", "+test=event_stop +seed=3", "+test=event_underrun +seed=4", "+test=event_pair +seed=5", "+test=reset_frame +seed=6", "+test=reset_closing +seed=7"]

# Corners, with the installed kit's cell Liberty that the flow and the hand-off views read
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc = ["eco_fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL ties scan_out low"

# The layout carries TopMetal vias that only the kit's own technology LEF defines
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

# Scan ports in functional mode: the tester holds scan_en low, but scan_out
# still leaves from a functional register and scan_in still lands on one.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
modes = ["func"]
reason = "the channel reset pin reaches only the channel reset synchronizer"

[[crossing]]
scheme = "other"
from = ["ch_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pin straight through, so scan controls every reset"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_event_reset_sync.stage1_q", "u_event_reset_sync.stage2_q"]
reason = "the fabric reset clears the recording event toggles' own reset synchronizer at once, which releases them on the second ch_clk edge after it ends"

[[crossing]]
scheme = "synchroniser"
from = ["fab_rst_n", "u_ch_reset_sync.stage2_q"]
reason = "each domain's reset reaches the other one through a two-stage synchronizer, asserted and released there"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.write_gray", "u_stream_in.read_gray", "u_stream_in.channel_ready"]
reason = "FIFO pointers are Gray coded; channel_ready is a level"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.entry"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.record", "u_regs.discard_toggle", "u_regs.mark_polarity"]
reason = "record bit and mark polarity are levels and DISCARD a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.recording", "u_sequencer.committed", "u_sequencer.filling", "u_sequencer.wait_restart", "u_sequencer.underrun_toggle", "u_sequencer.stopped_toggle", "u_sequencer.recorded_toggle", "u_sequencer.missing_tlast_toggle", "u_sequencer.committed_toggle", "u_sequencer.early_tlast_count"]
reason = "status levels, event toggles and a two-bit Gray count of early tlast events"

# Inputs that the register file does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the AHB-Lite subordinate treats SEQ like NONSEQ, ignores burst and protection attributes, and has no register field above bit 5"
