Placement 7: density from the utilisation, tree-stage port balance
==================================================================

Placement 6 packed the logic into a central blob (runs/route_6.png): with
``PLACE_DENSITY`` at 0.60 against a lower bound of 0.46, the west and east
fifths of the core and the channels between the SRAM pairs held almost no
logic, and the wires to the SRAM and fabric pins were long. Placement 7 runs
the flow of branch ``flow`` on the RTL of placement 6 (commit f31bb97) with
these changes, all judged at global route:

* ``PLACE_DENSITY_LB_ADDON = 0.05``: the target density is the placer's lower
  bound plus 5% of the remaining space (0.497 here).
* ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 15% for the electrical repair.
* Clock nets routed on M5 to M7, as the tree is estimated.
* Port registers balanced at the tree stage to within 30 ps of the mean.
* ``scripts/hold_report.tcl`` splits the hold misses before the repair by
  cause.

The placed cells now spread over the whole core (runs/place_7.png)::

  cell area per fifth of the core, west to east (um2)
  placement 6:  2,662  5,326  5,366  4,839  4,430
  placement 7:  4,368  4,671  4,671  4,415  4,659

The placer kept its own arrangement of the units: pipeline 1 in the east
(centroid x = 271 um), pipeline 0 north of the centre (184 um), GHASH in the
south-west (112, 35 um), the prefetch entries and the verdict unit in the
west, and the register block in the south-east.

Clock tree
----------

After the tree stage (``scripts/clock_tree_report.tcl``), clk_core at SS
spans 380.4 to 419.0 ps over 21,192 registers and 403.3 to 419.2 ps over the
SRAMs: skew 38.9 ps and insertion 419.2 ps. The insertion misses our 400 ps
by 19 ps, because the tree now reaches the west edge of a core that is
310 um wide from a clock pin on the east edge (the tree study read 388.5 ps
on placement 6's blob). The port registers came out from -39.4 to +21.9 ps
about the mean; two delay buffers brought them to -13.5 to +21.9 ps, and
no late register needed a leaf of its own::

  CTS: round 1, clk_core port registers at SS from -39.4 to 21.9 ps about the mean of 396.1 ps
  CTS: round 2, clk_core port registers at SS from -13.5 to 21.9 ps about the mean of 396.1 ps
  CTS: 2 delay buffers on early and 0 own leaf buffers on late port registers

The gate-level bench passed on the tree stage's netlist, with its SLVT clock
gates and the ICGx4 on the port net (``signoff run`` of a scratch
configuration pointing at ``4_cts.odb``, gatesim only: 24 of 24 items,
658 s).

Hold
----

The hold report before the repair, at FF with the flow's margin of 0::

  hold report: 560 endpoints miss hold at FF before repair
  hold report: from input port     166 ends, mean slack  -27.1 ps
  hold report: SRAM input          309 ends, mean slack   -7.0 ps, mean skew   93.9 ps
  hold report: scan input           80 ends, mean slack   -7.9 ps, mean skew   56.6 ps
  hold report: register D            5 ends, mean slack   -1.8 ps, mean skew   76.4 ps

Read on placement 6's tree-stage database after its repair, the endpoints
still within 20 ps of failing had a mean capture-minus-launch skew of 83 to
115 ps, so the 3,755 hold cells of placement 6 came from its tree's skew
(118.2 ps), not from the setup repair after placement that came in with it.
With the tree of 38.9 ps, 994 endpoints needed repair within the 10 ps
margin, and the stage inserted 2,020 hold buffers, then global route 497
(placement 6: 3,755 hold cells after the tree, 596 at global route). Most
of what remains are the SRAM inputs, which need about 50 ps of hold and are
clocked 15 ps after the mean register, and the input ports, whose minimum
input delay of 0 counts from the mean arrival.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 6
     - Placement 7
   * - Overflow
     - 0
     - 0
   * - Wire length (um)
     - 1,528,941
     - 1,664,839
   * - Setup WNS at SS after the stage's repair (ps)
     - -38.6
     - -0.4 (``timing_report.tcl``, -0.0 in the flow's own repair)
   * - Hold WNS SS / FF (ps)
     - not read
     - +8.2 / +5.1
   * - Usage M2 / M3 / M4
     - not read
     - 58.3% / 47.8% / 42.8%
   * - Stage time at 8 threads
     - 38.5 min
     - 37.6 min

The wire grew by 9% with the spread, and setup met at global route for the
first time. Placement 7 went on to detailed routing (run record "Route of
placement 7").

Region guides (placement 7g)
----------------------------

A second run added region guides for the two AES pipelines, made by a
PRE_GLOBAL_PLACE_SKIP_IO_TCL hook with ``odb::dbRegion_create`` and
``odb::dbGroup_create``: pipeline 0 in a region at the west edge and
pipeline 1 at the east edge of the middle band, each sized for 50% density
(4,965 um2 each). The hook was not kept. The global placer honoured both
regions, but detailed placement failed twice::

  [INFO DPL-0034] Detailed placement failed on the following 495 instances:
  [ERROR DPL-0036] Detailed placement failed.

With inclusive regions, the placer had also put other cells inside them. With
exclusive regions, 470 of the 495 were pipeline cells themselves (244 of
pipeline 0, 226 of pipeline 1). We stopped there: the guides are not in the
flow, and the specification now describes the placement that the density
gives.
