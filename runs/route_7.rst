Route of placement 7
====================

Placement 7 (run record "Placement 7", first freeze's RTL, flow of commit
8e75741) went on from global route to detailed routing with the router's own
schedule at 10 threads, ``make detail-route IDE_RX_ROUTE_THREADS=10``, on
this 47 GB machine with 72 GB of swap. The clock nets route on M5 to M7 for
the first time. Alongside it ran the bench, the mutant draw and two CI
checks, and from 23:09 the tree stage of placement 8, so the run shared the
machine and swapped heavily for most of its time.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Elapsed
   * - 0
     - 47,232
     - 53 min 20 s
   * - 1
     - 6,376
     - 59 min 18 s
   * - 2
     - 4,098
     - 29 min 20 s
   * - 3
     - 131
     - 14 min 36 s
   * - 4 to 6
     - 5, then 3
     - about 8 min
   * - stubborn tiles
     - 0
     - 23 s

The router's own figure of resident memory peaked at 46.4 GB in the first
iteration, and the machine's sampling (``free`` once a minute) showed 47 to
48 GB in use with 30 to 37 GB of swap from the 15th minute on. Placement 6
needed 47.0 GB and about 30 GB of swap and took 2 h 32 min for the whole
stage at 10 threads on a quieter machine.

The router ended with 0 violations after 10,144 s (2 h 49 min), near the
end of the session. Only the routed clock tree was read after it
(``scripts/clock_tree_report.tcl`` with OpenROAD's extraction of
``5_2_route.odb`` by the platform's rules in place of the estimate)::

  clk_core slow: 21192 registers 358.2/376.5/418.3 ps, 8 SRAMs 386.5/393.8/407.6 ps (min/mean/max), skew 60.1 ps, insertion 418.3 ps
  clk_core fast: 21192 registers 243.2/262.3/308.0 ps, 8 SRAMs 274.9/282.1/296.8 ps (min/mean/max), skew 64.8 ps, insertion 308.0 ps

Against the tree stage (38.9 ps and 419.2 ps), routing on M5 to M7 lowered
the mean arrival by 20 ps but not the latest, so the skew grew to 60.1 ps
(0.1 ps over our 60 ps) and the insertion stays 18.3 ps over 400 ps.
Placement 6's routed tree read 115.4 ps and 554.0 ps. The fill, the final
stage, the extracted timing, the port registers, the slew and the drop of
this layout were not read. The route shows that the clock nets on
M5 to M7 and the spread placement route clean in the same number of
iterations as placement 6, and that the memory did not change: the rail vias
stay the largest part of it (run record "Rail via pitch trial").
