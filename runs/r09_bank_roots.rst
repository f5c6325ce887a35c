Run 9: bank clock roots and the corridor holes
==============================================

The slowest leaf trees were the two bank trees (1.494 ns), because the
weak gate cell drove the wire through the column slot alone. A
``sg13g2_buf_16`` root beside each bank gate cut the target to 1.227 ns, but
the bank's padding buffers were legalized out of the corridor into the
channels, so the chain crossed the slot three times (skew 0.533 ns, SRAMs
0.158 ns late). The corridor holes at the bank gates were widened by
24 um on each side.

==============================  ==========  ==========
Extracted figure                Roots only  Wider holes
==============================  ==========  ==========
Insertion delay                 2.620 ns    2.273 ns
Skew, SRAMs included            0.533 ns    0.233 ns
SRAM lead over flops            -0.158 ns   +0.083 ns
Setup WNS, slow corner          +0.873 ns   +0.420 ns
==============================  ==========  ==========

Sign-off then failed ``electrical`` on seven pins: an inverter of the
repair drove ``u_cg_frame``'s test enable 1,700 um away (2.836 ns slew
against 2.507). The router's timer counts no slew or load on a net under
case analysis, and sign-off's does, so the ECO now checks limits with
``scan_en`` and ``test_mode`` free. The next pass also connected the
supplies of the cells that the flow makes by script, after sign-off's
grid check found 66 such pins on no net.
