Run 6: longer trunk stages
==========================

The trunk stages were lengthened from 420 to 640 um (three forward
``sg13g2_buf_16`` instead of five) and the SRAM branches were given delay
buffers of their own on the padding chain.

==============================  ============  ============
Figure                          Run 5         Run 6
==============================  ============  ============
Insertion delay (estimate)      2.425 ns      2.232 ns
Insertion delay (extracted)     n/a           2.727 ns
Skew with SRAMs (extracted)     n/a           0.544 ns
Gate clock pin spread           31 ps         49 ps (extracted)
Sign-off setup WNS              -0.411 ns     -0.103 ns
Sign-off setup TNS              -2.894 ns     -0.132 ns
Sign-off hold WNS               +0.119 ns     +0.119 ns
==============================  ============  ============

Sign-off's clock check passed. The extracted insertion delay misses the
specification's 2.7 ns by 27 ps, and the remaining setup misses (three
endpoints, ``u_ldc.phase[0]`` to ``u_ldc.fill_data_q``) again sat on nets
that the estimate had put at a quarter of their extracted load.
