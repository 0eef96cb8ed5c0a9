Placement 9
===========

Placement 9 is the first layout with the RTL names fix (six redundant
registers removed, register arrays mapped to flip-flops before synthesis),
the power grid of the grid trial (M8 every 10.8 um, one V1 cut every 0.54
um on the rails), the tree stage's branch-register and late-leaf steps and
the repair after routing with its hold guard. Synthesis to placement ran
at commit 8f23440, where those branches were merged, and the tree stage and
everything after it at 2c71a51, which changed only the tree and repair
hooks. The flow ran from an empty folder at 8 threads (14 in detailed
routing) and took 3 hours to GDS.

Synthesis and placement
-----------------------

Synthesis gave 177,663 cells (27,663 um2). The placer read 49.1% of the
core as the lower bound of its density. Detailed placement held 174,026
cells, and the electrical repair of placement buffered 33 nets.

Tree stage
----------

The tree stage moved one register off a branch net and no late leaf (no
leaf of the same clock or gate within 50 um was reached 10 ps earlier).
The port balancing gave 13 late port registers leaves of their own and
ended at -24.6 to +39.6 ps about the mean. ``scripts/clock_tree_report.tcl``
on the stage's database::

  clk_core slow: 21847 registers 363.2/389.5/440.4 ps, 8 SRAMs 381.8/394.8/410.4 ps (min/mean/max), skew 77.2 ps, insertion 440.4 ps
  clk_core fast: 21847 registers 251.6/275.4/317.6 ps, 8 SRAMs 272.2/283.9/297.8 ps (min/mean/max), skew 66.0 ps, insertion 317.6 ps

The latest sinks are AES pipeline 0 registers behind ``u_gate_aes_0``, on
a leaf 60 um from its parent (440 ps). The earliest are the registers of one
prefetch store gate (363 ps). The hold report before the stage's repair
counted 596 endpoints under 0 ps at FF (148 from input ports, 297 SRAM
inputs, 85 register inputs, 66 scan inputs), and the repair added 1,986
hold buffers and closed setup in its own view (+0.006 ns).

Routing
-------

Global routing ended with no overflow (M2 59.5%, M3 48.9%, M4 44.8%, M5
12.1%, M6 17.0%, M7 0.5% of the derated resources), 1,701,637 um of
estimated wire, and setup +0.034 ns and hold +10 ps in its repair's view. It
took 25 minutes.

Detailed routing ended with no violation after 1 h 14 min in the router
(79 min for the stage), at a peak of 45.6 GB as the router counts it and
46.7 GB resident for the process. It put 0.45 GB in swap for a few minutes in
the second iteration. Placement 8, with the full V1 arrays on the rails,
had taken 3 h 1 min and up to 18.3 GB of swap (record "Route of placement
8").

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes (placement 8)
   * - 0
     - 49,576
     - 21.0 (51.6)
   * - 1
     - 6,953
     - 25.8 (69.2)
   * - 2
     - 4,608
     - 17.2 (38.3)
   * - 3
     - 125
     - 8.5 (18.0)
   * - 4
     - 2
     - 1.4 (3.8)
   * - 5
     - 0
     - 0.1 (0.1)

The routed wire is 1,370,119 um with 1,964,299 vias.

Repair after routing
--------------------

The stage ran in 6.5 minutes::

  [INFO FLW-0960] route repair, before: slow setup WNS -12.4 ps, TNS -38.2 ps, hold WNS -2.8 ps, TNS -2.8 ps
  [INFO FLW-0960] route repair, before: fast setup WNS 208.1 ps, TNS 0.0 ps, hold WNS -1.8 ps, TNS -1.8 ps
  [INFO FLW-0972] route repair: 21938 clock pins, worst slew 41.1 ps at TT, 0 over 60 ps
  [INFO FLW-0967] route repair: clk_core port registers at SS from -23.7 to 38.3 ps about the mean of 365.1 ps
  [INFO FLW-0995] vt repair: 214 cells on paths under 10.0 ps of hold kept out of setup swaps, 4 endpoints under 5.0 ps, 3 cells to a slower Vt
  [INFO FLW-0990] vt repair: 5 drivers over 288 ps, 5 to SLVT, 0 pins over 320 ps left (54 over 288 ps)
  [INFO FLW-0994] vt repair: 396 cells to SLVT for setup, WNS -909.1 ps, 0 endpoints under 0 ps

It swapped 404 cells (401 to SLVT, 3 to RVT). After the swaps the session
read a worst setup slack of -909.1 ps at SS and -735.3 ps at FF on one
endpoint each, while its own path search found no endpoint under 0 ps. The
sign-off run on the swapped database (``--only slack``) read setup +10.2 ps
and hold +2.8 ps, so we take the session's figure for a stale timing graph
after ``replace_cell``, not a path. The worst clock pin slew at TT fell from
61.6 ps on placement 8 to 41.1 ps.

Sign-off
--------

The whole sign-off run, ``signoff run signoff/ide_rx.toml --record`` with
``build/flow`` linked to the work folder of this placement, gave SIGNOFF
PASS with 28 checks passed and five not applicable (frozen, antenna,
rebuilt, levels, faults). An earlier run of the same layout through a copy
of the configuration had passed every check but ``record``, which has no
row for another configuration's name, and a first attempt of it lost two
checks to a full disk.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +10.2 / +144.5 / +207.4
     - +12.4 / +6.2 / +2.8
   * - shift
     - +736.3 / +823.0 / +869.8
     - +12.4 / +6.2 / +2.8

The worst setup path runs from ``u_release/g_ring[1].u_ring/cursor[0]`` to
``cursor_plain`` in the same ring. The drop is 1.83% on VDD and 1.86% on VSS
(2.69% and 3.05% on placement 8), at 114 mW. DRC passes on 128 of the
die's 640 windows (52,831 markers in the 17 rules that stock blocks break
too), LVS passes, and so do the rtl comparison, equivalence and the
gate-level bench.

Our own checks: ``make xcheck`` passes, the scan shift simulation passes on
all 17 chains, and ``scripts/check_layout.tcl`` passes every item but the
clock tree::

  FAIL clock_tree: clk_core slow: 21847 registers 359.4/389.6/458.0 ps, 8 SRAMs 384.9/393.8/399.8 ps (min/mean/max), skew 98.6 ps, insertion 458.0 ps (limits 60 and 400 ps)

Routing added 21 ps of skew and 18 ps of insertion to the tree stage's
estimate (10 and 11 ps on placement 8).

The release run after it, ``signoff run signoff/ide_rx.toml --release``,
gave SIGNOFF PASS with 29 checks passed, the record of the first run among
them.
