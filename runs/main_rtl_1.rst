Flow of the mended RTL, first run
=================================

The RTL with the five mends and four prefetch entries per key slot (RTL of
8838b23, unchanged up to the commit of this record) went through ``make
gds`` in the working build at 8 threads from 01:08. The session ended in
global routing, so no route, final stage or sign-off exists.

CI's floorplan check on a clean clone of 7fe1310 failed on utilisation:

::

  FAIL utilisation: 50.27% of 59879 um2 core in 2_1_floorplan.odb (target 48 +/- 1)

The netlist of the second freeze filled 48.99% of the same core. The fourth
prefetch entry adds 1,534 flip-flops, and the die is already at the
61,000 um2 limit, so the outline can't grow. The miss stands in
signoff/pending as ``floorplan_utilisation``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 10.5 minutes
   * - placement
     - 179,541 cells; after the placement repair, setup -4.8 ps (TNS -30.4
       ps) at SS and +231.2 ps at FF
   * - tree stage
     - before its repair 695 setup misses, worst -156.2 ps at the prefetch
       clock gate's enable (``u_gate_prefetch/u_cell/ENA``); after it
       +0.006 ns, no miss; 666 hold misses at FF before the hold repair

Second run, from an empty folder
--------------------------------

``make gds`` ran again on a new machine from an empty build folder at
028bd85 (RTL of 8838b23, flow inputs unchanged), at 8 threads and 14 in
detailed routing, from 19:40 to 01:47. Synthesis, placement and the tree
stage gave the figures above again. Global routing ended with no overflow
(M2 61.36%, M3 52.04%, M4 45.71%, total 34.25%) and 1,801,163 um of
estimated wire, and its repair (1,255 s) ended at +0.045 ps of setup and
+10.0 ps of hold in its own view, with 80 buffers added, 661 cells resized
and 529 hold buffers.

Detailed routing took 3 h 41 min at 14 threads, with a peak of 47.4 GB and
no swap in use, against 1 h 14 min for placement 9:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 0
     - 53,143
   * - 1
     - 7,062
   * - 2
     - 4,775
   * - 3
     - 120
   * - 4
     - 0

The routed wire is 1,451,005 um with 2,053,860 vias. The repair after
routing started from -15.3 ps of setup at SS and -3.1 ps of hold at FF and
swapped 909 cells to another Vt::

  [INFO FLW-0960] route repair, after: slow setup WNS 10.7 ps, TNS 0.0 ps
  [INFO FLW-0960] route repair, after: fast setup WNS 186.6 ps, TNS 0.0 ps
  [INFO FLW-0972] route repair: 23161 clock pins, worst slew 91.8 ps at TT, 4 over 60 ps
  [INFO FLW-0990] vt repair: 9 drivers over 288 ps, 7 to SLVT, 9 pins over 320 ps left (85 over 288 ps)

So the routed block misses two sign-off limits by the flow's reading: four
clock pins of prefetch flip-flops (``u_prefetch/g_block0[18]``,
``u_prefetch/g_mask[23]``) and one SRAM clock pin exceed 60 ps of slew at
TT (up to 91.8 ps), and nine pins stay over the 320 ps slew limit. Placement
9 had none of either. Vt swaps can't mend them, so the next run needs a
buffer or resize step for these nets before or after routing.

``make xcheck`` and ``make scan-shift`` passed on this build. ``make
check-layout`` passed every item but the clock tree::

  PASS utilisation: cells and macros 51.94% of the 59879.5 um2 core (below 70%)
  PASS slvt_share: 4048 of 184805 cells are SLVT, 2.19% (at most 35%)
  FAIL clock_tree: clk_core slow: 23069 registers 362.2/386.7/444.8 ps, 8 SRAMs 390.6/396.9/402.8 ps (min/mean/max), skew 82.6 ps, insertion 444.8 ps (limits 60 and 400 ps)

The sign-off command's whole run of ``ide_rx`` on this build gave SIGNOFF
FAIL in 62 minutes at 7 cores, on three checks::

  FAIL  clocks: slew/func/TT: 91.834 ps (at most 60), u_prefetch/g_mask[23].value[13]$_DFF_P_/CLK; 3 of 23153 pins over
  FAIL  electrical: slew/func/FF: 8 pins over; worst u_verdict/_10073_/A 0.3218 ns (at most 0.32)
  FAIL  slack: hold/func/FF: -0.003131 ns, u_buffer/writeback_data[379] to u_buffer/u_sram_bank1_slice1/u_macro/wd_in[59]; 2 of 46933 endpoints miss

Every other check passed or was not applicable. The ECO of the late kit
update ran its first three rounds beside it and was stopped before its
route. The layout picture was not drawn again.
