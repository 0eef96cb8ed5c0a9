Placement 5: first run through the clock tree and routing
=========================================================

Placement 5 (commit 3c72fb2, RTL of commit fbf483e) is the first run with the
register copies kept in their own modules, 32 fabric data selects, the key
store claim and the scan restitch after the tree. It ran at 8 threads from an
empty build folder and goes on through routing to the GDS.

Synthesis kept all ten reset copies and the 32 select copies. Without taps
and fillers the placed design has 164,482 cells (22,627 um2, 21,275 flops) on
a die of 312.384 x 195.210 um. Runtimes were 6 minutes for synthesis, 2.5 for
the floorplan, 16.5 for placement and 15.5 for the clock tree with its repair.

Timing after detailed placement, placement parasitics at SS, ideal clocks
(``scripts/timing_report.tcl``)::

  corner slow: setup WNS -58.6 ps, TNS -4187.9 ps, hold WNS 13.0 ps
  63  -58.6  u_dispatch -> u_dispatch
  15  -30.8  u_dispatch -> u_prefetch
  42  -30.3  u_steer -> u_prefetch
  27  -24.0  u_steer -> u_dispatch
  23  -21.9  u_dispatch -> u_verdict
   5   -9.7  u_verdict -> u_buffer

.. list-table::
   :header-rows: 1

   * - Placed, SS
     - Placement 3
     - Placement 4
     - Placement 5
   * - WNS (ps)
     - -169.6
     - -237.2
     - -58.6
   * - TNS (ns)
     - -97.5
     - -183.3
     - -4.2
   * - Failing endpoints
     - about 1,800
     - 2,201
     - 175

The worst path is the dispatch's issue choice: a job's state selects among
the candidates and the chosen tag takes 38 and 39 loads on two select nets.
The trial bound of -50 ps is missed by 8.6 ps at placement, which the repair
after the tree takes back.

After the tree the flow repaired setup to -49.6 ps (272 endpoints, TNS
-0.9 ns in the flow's own count) and then hold. Hold repair found 1,726
endpoints and stopped with 547 buffers at -41.7 ps, all on SI pins::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 547 hold buffers.

The worst is ``u_prefetch/g_block0[17].value[80]`` to
``u_verdict/hold_value[11]/SI``, where the launching flop sits behind a
prefetch entry's clock gate and is clocked 110 ps ahead of the capturing one
at the fast corner. Such a hop needs more delay than the repair would add.
The restitch now orders each chain by falling clock arrival (commit 5a0afe9),
which is run as placement 5b from this run's placed database.
