Placement 1: first full synthesis and placement
===============================================

The first run took the complete RTL (commit 5174e50, table S-box, 16-deep
keystream queues in the buffer) through synthesis, the floorplan and global
and detailed placement at 8 threads.

Synthesis gave 204,293 cells and 29,892 um2 with the SRAMs, four times the
planned 50,000 cells. The largest units were the buffer (46,400 cells, of
which the two 16-deep keystream queues were about 23,000), the two AES
pipelines (29,400 each, 80 table S-boxes of about 570 cells), GHASH (26,800),
dispatch (18,600) and prefetch (17,500). The floorplan script sized the die
at 332.160 x 207.630 um for 48% utilisation.

::

  detailedplace__timing__setup__ws  -275.511
  detailedplace__timing__setup__tns -206972
  detailedplace__timing__hold__ws   1.82124
  detailedplace__design__instance__utilization 0.470313

Of the first 1,400 failing endpoints, 1,153 ran from ``u_dispatch`` through
the release into the buffer: a descriptor pushed into an empty queue makes the
head, the head starts a release read, and the read's bank arbitration steers
the keystream queue's head registers, all in one cycle (1,222 ps of arrival,
about 20 cell levels with long wires between the three units). A further 170
ran from ``scan_en`` to scan-enable pins: the flow times ``scan_en`` in the
functional mode at the core clock so that it repairs hold on the shift paths,
and the resizer built a chain of ten buffers to reach 20,000 pins in 900 ps.
The ``fab_data`` outputs missed by up to 78 ps, because the skid slot select
drives 256 output muxes through three buffer levels after the flop.

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix taken into the next run
   * - 80 table S-boxes
     - composite-field S-box, 274 cells each (AES pipeline 29,700 to 17,400 cells alone)
   * - 16-deep keystream queues
     - queue depth 4 with space reserved when a block enters a pipeline (protocol model rule)
   * - dispatch to release to buffer in one cycle
     - register the release read request before the bank arbiter
   * - ``scan_en`` timed at 1 GHz in the flow
     - time ``scan_en`` at the shift period in the flow
   * - ``fab_data`` select fan-out
     - replicated select registers, one per 64-bit slice
