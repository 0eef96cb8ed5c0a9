Placement 5: first run through the clock tree and routing
=========================================================

Placement 5 (commit 3c72fb2, RTL of commit fbf483e) is the first run with the
register copies kept in their own modules, 32 fabric data selects, the key
store claim and the scan restitch after the tree. It ran at 8 threads from an
empty build folder through global routing. Detailed routing ran out of
memory, so the run has no routed database.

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

Global route
------------

Global routing found no overflow, with 28% of the derated capacity in use
(M2 51%, M3 41%, M4 39%, M5 11%, M6 19%, M7 0.3%). Its repair took 44 of its
47 minutes and added 838 hold buffers. Read with placement parasitics
(``scripts/timing_report.tcl``), setup at SS is -30.2 ps (TNS -0.4 ns, the
GHASH to verdict paths worst) and hold at FF -37.9 ps (146 endpoints inside
the buffer, 234 from the dispatch into GHASH), which the routed extraction
has to confirm.

Detailed route
--------------

The router's memory grew with its progress through the first iteration,
about 1.4 GB for each percent of the die, whatever the thread count::

  8 threads:  Completing 10% ... memory = 16581 MB;  30% ... 37978 MB, then killed by the kernel at 43 GB
  4 threads:  Completing 10% ... memory = 15728 MB;  20% ... 30063 MB, stopped by us
  8 threads, glibc mmap threshold fixed:  10% 16554 MB, 20% 30832 MB, stopped at 36 GB

Two more trials in a session of our own, from the global-route database
with one iteration only, grew the same way: without the router's maze log
(10% at 15.2 GB, 20% at 29.3 GB), and with the stored access points and the
routing layers set to M2 to M7 (10% at 15.2 GB). The die has 548 by 342
gcells, so the first iteration runs about 3,800 clips, and the growth is
about 37 MB for each clip done, as if every finished clip kept its memory
until the iteration ends. At that rate the first iteration alone would need
about 140 GB, against 47 GB on this machine.

A last trial removed the 1,536 V1 via arrays that join the M1 and M2 rails
along their whole length (5.8 million cuts, leaving 0.33 million V1 shapes)
from a copy of the database. The first iteration then reached 10% at 10.3 GB
and 20% at 18.5 GB: the arrays account for about 40% of the growth, and the
rest would still need about 80 GB. Joining the rails only under the M5 straps
is one part of the fix; the other part is not found yet. The database holds 5.8 million V1 and 3.6 million M1
shapes (the M1 and M2 rails joined along their whole length, as in the
platform's own grid) and 1.78 million route guides. The cause inside the
router is not found yet. Detailed routing, the GDS and every sign-off check
after them stay open.

Placement 5b: chains ordered by clock arrival
---------------------------------------------

The clock tree step was run again on placement 5's placed database with the
restitch of commit 5a0afe9, which orders each chain by falling clock arrival.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Placement 5
     - Placement 5b
   * - Hold endpoints before repair
     - 1,726
     - 1,588
   * - Hold buffers inserted
     - 547
     - 288
   * - Worst hold left (flow, fast corner)
     - -41.7 ps on an SI pin
     - -14.5 ps on a D pin (``u_dispatch/ghash_hash_key[39]``)
   * - Setup WNS after repair (flow, slow corner)
     - -49.6 ps
     - -49.6 ps

No SI pin is left among the hold misses. Its global route (60 minutes, 8
threads) found no overflow at 29% of capacity and added 814 hold buffers.
With placement parasitics it reads -30.7 ps of setup at SS (TNS -0.3 ns) and
-36.1 ps of hold at FF, close to placement 5, because the hold misses left at
that stage are functional paths (inside the buffer, and from the dispatch into
GHASH), not scan hops. It was not routed in detail, for the memory reason
above.
