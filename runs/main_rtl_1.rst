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
