Run 1: first synthesis and the choice of P
==========================================

The full RTL was synthesized flat at the slow corner for each legal value
of ``PARALLEL_CODEWORDS``, with the same script and constraints
(``make synth PARAMETERS=PARALLEL_CODEWORDS=N BUILD_DIR=build/sweep_pN``).
Counts include the eight SRAM macros.

====  ======  =========  ==================  =====================================
P     Cells   Registers  Area um2 (macros)   Synthesis estimate at 8.695 ns
====  ======  =========  ==================  =====================================
2     21,331  5,454      1,614,142           met, 0.42 ns to spare
4     23,595  6,046      1,664,809           met, 0.31 ns to spare
8     30,190  7,230      1,776,194           met, 0.06 ns to spare
====  ======  =========  ==================  =====================================

``P`` = 8 comes nearest the planned 32,000 cells, so it was adopted. It also
gives the shortest fill: the bench measured 6,426 cycles from the first
beat to the first channel bit, against 8,450 at ``P`` = 4.

Each step of ``P`` adds 256 parity flops and the 32 constant multipliers
of one RS(248,216) encoder per codeword. At ``P`` = 8 the synthesis estimate
names the LFSR feedback of the LDC encoders as its latest path
(``u_ldc.g_encoder[0].u_encoder.remainder[0]`` to ``remainder[7]``), which the
placed timing of run 3 does not confirm: after placement the worst paths
are the SRAM read captures.
