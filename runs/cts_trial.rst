Clock tree trial on placement 3
===============================

The clock tree step was tried on the database of placement 3 (commit 6d1cd28)
before the RTL fixes, to find what the tree and the repair after it would
need. It ran at 6 threads with the hooks of commit b6ca326.

The first try stopped itself in hold repair. With scan chains stitched in
placement order, the tree left 6,827 hold misses at the fast corner, nearly all
on SI pins. A chain hop is a QN to SI wire without logic, and neighbours on a
chain often sat on different clock leaves. The repair inserted about 30
buffers a minute and was stopped after 300.

::

  [INFO RSZ-0046] Found 6827 endpoints with hold violations.
  280 |  0 |  323 |  0 | +0.1% | -48.737 | -29961.051 | u_verdict/partial[1][72]$_DFFE_PP_/SI

The chains are now stitched again after the tree so that the flops of one leaf
net follow each other (``flow/scripts/scan_restitch.tcl``). The second try
then left 1,589 hold misses, which the repair closed with 3,274 buffers (0.8%
of the area), and 39 buffers of the old chains were removed.

.. list-table::
   :header-rows: 1

   * - After the tree (slow corner for setup, fast for hold)
     - First try
     - Second try
   * - Hold endpoints before repair
     - 6,827
     - 1,589
   * - Hold after repair
     - stopped
     - +5.9 ps (flow)
   * - Setup WNS after repair
     - -56 ps
     - -50 ps
   * - Setup TNS after repair
     - -12.9 ns
     - -7.1 ns

After the repair the worst paths were the fabric data outputs (179 endpoints,
-50 ps, a select that synthesis had merged into one flop), then paths inside
the first AES pipeline (-42 ps) and from the AES pipelines to the prefetch
(-34 ps). The prefetch entries' clock-gate enables failed by up to 298 ps
before repair, because a gate's clock arrives ahead of its flops' clocks; the
repair closed them, and their enables no longer wait for the take of the same
cycle. The scan chains of this database passed the scan shift simulation
(17 chains, ``scripts/scan_shift.py``).
