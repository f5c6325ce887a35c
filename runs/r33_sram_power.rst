Run 33: SRAM access power traced, counted and added to the IR drop
===================================================================

Every release states sign-off's power on the workload, and in it the SRAMs
take 1.84 mW (releases 1.1 and 1.2) and 1.62 mW (release 2.0), against
9.79 mW and 9.36 mW in the specification's estimate from the kit's access
energies. This run traces the gap, counts the accesses, and measures the
static drop with the counted power. It changes no layout, RTL or released
sign-off configuration. The layouts are the local builds of commit
69b8088, whose DEFs match run 32's checksums (bbf79837, 8f8e076c,
f88cbd47, c8857a9d, 6691a733), and sign-off's figures are read from run
32's output folders.

How sign-off forms an SRAM's power
----------------------------------

Sign-off's power step (its ``power/power.tcl``, command line and log for
``percale_enc_eco`` and ``percale_enc_compact``) reads the typical
Liberty, the final database and its extraction, sets every pin's toggle
rate and duty from the workload run of the final netlist
(``activity/activity.tcl``), and writes each leaf instance's internal,
switching and leakage power (``power/instances.tsv``). An internal power
group with a ``when`` condition costs its energy, the mean of rise and
fall, times the pin's toggle rate, times the probability of the condition.
That probability is the product of the named pins' duties, as if they were
independent. The ``A_CLK`` groups of the SRAM Liberty name all three
enables, so an access is priced at the product of three duties. An access
raises ``A_MEN`` with ``A_WEN`` or ``A_REN``, and between accesses all
three are low, so the product is far below the share of edges that are
accesses.

The figures below were worked by hand from sign-off's activity file and
the Liberty, and they give sign-off's internal power of each macro to four
digits. The counted shares come from the probe of this run (below).

========================================  =========================  =========================
``u_buffer.u_bank0_macro0.u_macro``       Release 1.2, 512x64        Release 2.0, 1024x64
========================================  =========================  =========================
``A_CLK`` toggle rate (sign-off)          1.974e8 /s (9.87e7 rises)  1.974e8 /s (9.87e7 rises)
Duty of ``A_MEN``, ``A_WEN``, ``A_REN``   0.1252, 0.0971, 0.0282     0.1809, 0.1013, 0.0796
Write state, sign-off's probability       0.01181                    0.01687
Read state, sign-off's probability        0.00319                    0.01294
Write and read, sign-off's probability    0.00034                    0.00146
MEN low with WEN or REN, sign-off's       0.1072                     0.1416
Writes, counted share of rises            0.1131 (7,248)             0.1181 (7,568)
Reads, counted share of rises             0.0328 (2,104)             0.0927 (5,944)
Other states, counted                     0 (idle 54,742)            0 (idle 50,582)
Write rate, sign-off's and counted        1.17e6 and 1.116e7 /s      1.67e6 and 1.165e7 /s
Read rate, sign-off's and counted         3.1e5 and 3.24e6 /s        1.28e6 and 9.15e6 /s
``A_CLK`` internal power by the product   0.124 mW                   0.327 mW
Other pins' internal power                0.140 mW                   0.140 mW
Sign-off's internal power                 0.2633 mW                  0.4665 mW
Counted internal power                    1.255 mW                   2.273 mW
========================================  =========================  =========================

The cause is the independence of the enables in the probability of each
access state, and nothing else. The other pins' energy (0.140 mW) is the
same by both methods, because the data and mask pins cost the same with
``A_MEN`` high or low.

The count
---------

``scripts/sram_access_probe.sv`` is bound to every SRAM in a run of the
final netlist on the workload (seed 1, the sign-off period), in the
simulator, and ``scripts/sram_power.py`` prices its counts from the
typical Liberty. On every instance of all five releases the run's window
is sign-off's (release 1.3 and 1.4 one cycle longer, see below), and each
SRAM's clock toggles and enable duties match sign-off's activity within
0.2%. No edge saw its enables change in the same time step and no clock
glitched. Each SRAM has one falling clock edge from an unknown value at
time zero, priced at the costliest state (0 pJ for a falling edge).

=======  ===========  =========  =======  =========  =========  =========  ===========
Release  SRAMs        Writes     Reads    Access     Pins       Counted    Estimate
=======  ===========  =========  =======  =========  =========  =========  ===========
1.1      8 x 512x64   57,808     16,832   8.909 mW   0.982 mW   9.891 mW   9.79 mW
1.2      8 x 512x64   57,808     16,832   8.909 mW   0.982 mW   9.891 mW   9.79 mW
1.3      8 x 512x64   57,808     16,832   10.574 mW  1.171 mW   11.745 mW  11.75 mW
1.4      8 x 512x64   57,808     16,832   10.574 mW  1.171 mW   11.745 mW  11.75 mW
2.0      4 x 1024x64  30,160     23,776   8.514 mW   0.496 mW   9.010 mW   9.36 mW
=======  ===========  =========  =======  =========  =========  =========  ===========

The pins column holds the input pins' energy and the leakage (0.4 uW and
0.8 uW an SRAM). The counts are exactly four clusters' accesses, as the
specification's table gives them, so the access energy per cluster equals
the estimate's. No total differs from its estimate by more than 4%. Two
terms of about 10% cancel: the workload's window holds reset and the first
fill besides four clusters (74,683 cycles against 67,952, 75,505 at
138 MHz), which lowers the access power by 9.0% (10.0% at 138 MHz), and the
input pins, which the estimate leaves out, add 0.98 mW, 1.17 mW and
0.49 mW.

At 7.246 ns the simulator's run resolves the start of recording one cycle
later than sign-off's (first cluster filled after 7,229 cycles against
7,228), so the count's window is 547,112.853 ns against 547,105.607 ns.
The script allows one cycle and says so. The accesses are the same.

Power to budget
---------------

=======  =================  ==========================  ==============  ===============
Release  Sign-off's power   Its SRAMs (internal, leak)  Counted SRAMs   Power to budget
=======  =================  ==========================  ==============  ===============
1.1      42.36 mW           1.841 (1.836) mW            9.891 mW        50.41 mW
1.2      42.39 mW           1.841 (1.836) mW            9.891 mW        50.44 mW
1.3      50.96 mW           2.223 (2.192) mW            11.745 mW       60.51 mW
1.4      50.97 mW           2.223 (2.192) mW            11.745 mW       60.52 mW
2.0      38.26 mW           1.625 (1.620) mW            9.010 mW        45.65 mW
=======  =================  ==========================  ==============  ===============

Release 2.0 meets its aim of no more than release 1.2 on both figures.
Release 1.3's aim of 51.9 mW, which was derived from release 1.1's
sign-off figure, is met by sign-off's figure and missed by the power to
budget, and release 1.4 with it. Both stand in ``signoff/pending``. Every
figure rests on the typical corner alone.

IR drop at the counted power
----------------------------

``signoff/percale_enc_fast_ir.toml`` and
``signoff/percale_enc_compact_ir.toml`` include the releases' own
configurations and add 1.22 mW and 1.90 mW to each SRAM, the largest
difference between an instance's counted power and sign-off's (1.216 mW
and 1.895 mW). Sign-off took both, and ``signoff run ... --only power,ir``
gave:

.. code-block:: text

   percale_enc_fast_ir     PASS power, PASS ir   power_mw=60.716
     drop/VDD 0.067167 % (at most 3), 0.806 mV at _29185_ (595.68, 910.486)
     drop/VSS 0.068917 % (at most 3), 0.827 mV at clkbuf_leaf_67_u_cg_ldc_gated_clk
   percale_enc_compact_ir  PASS power, PASS ir   power_mw=45.864
     drop/VDD 0.044667 % (at most 3), 0.536 mV at u_modulator.u_source.fifo_q[50]...
     drop/VSS 0.049917 % (at most 3), 0.599 mV at clock_bank0_root (1305.36, 658.109)

=======  ======  ===============  ================  ==================
Release  Rail    Sign-off power   Counted power     Worst SRAM pin
=======  ======  ===============  ================  ==================
1.3      VDD     0.0666%          0.0672%           0.050 to 0.106 mV
1.3      VSS     0.0689%          0.0689%           0.040 to 0.087 mV
2.0      VDD     0.0447%          0.0447%           0.035 to 0.105 mV
2.0      VSS     0.0498%          0.0499%           0.022 to 0.079 mV
=======  ======  ===============  ================  ==================

The worst drops stay on standard cells in the strips and the corridor,
away from the Metal5 straps that feed the SRAMs. The SRAM pins' drop, read
from sign-off's voltage files by a one-off query, doubles or triples and
stays near 0.1 mV. The limit is 3%.

Memory of one sign-off run
--------------------------

Run 32 ran four sign-offs side by side and had about 1 GB of the
machine's 47 GB free at its low point. ``scripts/peak_memory.py`` samples
the resident memory of a command's whole process tree every second. Two
whole sign-off runs, each with ``-j 4`` and its own ``--out``, ran side
by side on run 32's layouts:

========================  ================  ===============  ==========
Configuration             Peak tree RSS     At               Duration
========================  ================  ===============  ==========
``percale_enc_fast``      12.08 GiB         2,102 s          3,062 s
``percale_enc_compact``   12.03 GiB         1,971 s          2,954 s
========================  ================  ===============  ==========

The machine had 22.4 GiB available at its low point, with both runs and
the two IR runs above. Sign-off's own process holds about 4.7 GiB of each
peak. Four runs at once need about 48 GiB, more than the machine has,
and three about 36 GiB, which leaves less than 8 GiB once the layout jobs
that run beside them are counted. ``make signoff`` therefore runs at most
two sign-offs at a time, in two lanes (releases 1.1, 1.3 and 2.0, and
releases 1.2 and 1.4), whatever ``-j`` allows. Run 34 measures the
margin that this leaves over a whole clean release run.

``make ir-counted`` was seen to stop on a figures file that asks for more
than the committed addition (1.3 mW against 1.22 mW): "adds too little",
exit 2.

Not checked
-----------

* The SRAM energies are typical figures alone. No slow or fast corner was
  counted.
* Neither sign-off nor the count includes glitch power, since both runs
  are without cell delays.
* The probe counts an input pin's toggle in the state of ``A_MEN`` after
  it. The data and mask pins cost the same in either state, and the
  address pins differ by 0.003 pJ.
