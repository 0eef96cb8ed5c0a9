Release 1.1 build
=================

``make signoff SIGNOFF_FLAGS=--record JOBS=8`` ran in a fresh clone of
20716aa with an empty build folder, from 15:06 on the day of the run. While
the block's flow stages ran, the clone was moved to de38825, which adds the
ECO's fourth round (``eco/eco.mk``), documents and a pending row only; no
input of a flow stage of the block differs between the two commits, and the
ECO stages all ran at de38825, so the build is that of ``make signoff`` on a
clean checkout of de38825. Beside it, in the same clone: ``make
eco-repair`` once the block's GDS existed (the ECO's first three rounds, while
the block's own checks and whole run went on), the block's release run once
the ECO's route had ended, and ``make eco-time``, ``make eco-time-routed``
and ``make views`` during the ECO's whole run. ``make signoff`` then found
the first three rounds up to date. The make process was held stopped for
16 minutes while the block's whole run went on, which changed nothing but
its timing.

The flow
--------

Detailed routing of the block took 86 minutes (router; 1 h 31 min for the
stage) at 14 threads with a peak of 47.1 GB, with 49,576, 6,953, 4,608,
125, 2 and 0 violations after its iterations. The databases of synthesis,
placement, the clock tree, the route and the final stage
(``1_synth.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``6_final.odb``) are byte for byte those of placement 9 (``build/flow9``),
so the layout of release 1.1 is placement 9, as in release 1.0.

Own checks
----------

* ``make xcheck``: XCHECK PASS.
* Scan shift: SCAN_SHIFT PASS, all 17 chains.
* ``scripts/check_layout.tcl``: every item passes except the clock tree,
  skew 98.6 ps and insertion 458.0 ps at SS (limits 60 and 400 ps), so the
  target ``make signoff`` fails, as it must while that target is missed.

Sign-off of ide_rx
------------------

The whole run in ``make signoff`` (``--record``) gave **SIGNOFF PASS** with
27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
were not applicable (lock because the locked limits are not beside this
clone). Its figures are those of placement 9 and release 1.0: setup
+10.2 ps at SS, +144.5 ps at TT, +207.4 ps at FF (func), +736.3 ps at SS
(shift); hold +12.4 / +6.2 / +2.8 ps; 114.1 mW; drop 1.86%; and
``runs/signoff.csv`` was left unchanged.

The release run, ``signoff run signoff/ide_rx.toml --release -j 6``, gave
**SIGNOFF PASS** with 28 checks passed, the record (19 figures within 2% of
``runs/signoff.csv``) included; lock, frozen, antenna, rebuilt, levels and
faults were not applicable. It ran beside the ECO's last stages and whole
run.

The ECO
-------

The ECO stages (``build/eco`` of the clone) ran from the block's final
database, which ``make eco-start`` copied. Every database of the ECO, from
the start to the final one, is byte for byte that of the working build's
ECO in run record "ECO on placement 9 with buffers"; only the ECO's GDS
files differ in their bytes.

* Round 1 (SS and FF, 649 s, 7.7 GB at 4 threads): 14 drivers over 288 ps,
  8 to SLVT, leaving 3 pins over 320 ps; ``repair_design`` added 7 buffers,
  leaving 0 pins over 320 ps and 17 over 288 ps; 13 nets touched, 6 wires
  taken off, 0 cells moved.
* Round 2 (FF, 199 s): 0 swaps, setup +199.4 ps.
* Round 3 (SS, 191 s): 1,354 cells to SLVT, setup +10.3 ps by placement
  estimates of the changed nets.
* Route (``eco/eco_route.tcl``, 14 threads, nothing heavy beside it): 178,995
  nets kept their wires, 139 of them without their non-default rule for the
  route, 13 routed; 158, 4, 2 and 0 violations after four iterations; the
  router took 21 min 13 s, the session 26 min 5 s with fill, peak 43.4 GB.
* Round 4 on the routed database (extraction 101 s, round 161 s, 4.8 GB):
  19 cells to SLVT (one of them the added buffer ``wire38610``), setup
  -1.2 to +10.3 ps at SS.
* ``make eco-check``: 0 banned instances at the start and after; 1,380
  cells of the start with another master, 7 added, 0 removed, 1,387 of
  178,601 changed (0.78%, limit 12%); 0 unchanged cells moved; 0 nets with
  wires encoded by extraction; 143 nets of the start with other wires, 7
  new nets; 8 macros, 661 pins and both grids (84,179 and 84,187 shapes)
  equal; ECO CHECK PASS.

Timing by the ECO scripts (``make eco-time`` and ``make eco-time-routed``,
each mode and corner in its own session, every net extracted with the
patched rules), before the ECO and on its final database:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Pins over 320 ps before / after
   * - func SS
     - -12.4 (39 endpoints)
     - +10.3
     - +16.5
     - +18.6
     - 0 / 0
   * - func FF
     - +199.4
     - +198.9
     - +2.1
     - +2.1
     - 3 / 0
   * - shift SS
     - +725.2
     - +725.2
     - +29.2
     - +29.2
     - 0 / 0
   * - shift FF
     - +863.6
     - +863.6
     - +4.5
     - +4.5
     - 3 / 0

Hold through the added cells on the routed ECO is +215.0 ps or more at SS
and +107.6 ps or more at FF in mode func.

Sign-off of ide_rx_eco
----------------------

The whole run in ``make signoff`` gave **SIGNOFF PASS** with 29 checks
passed (record included); lock, antenna, rebuilt, levels and faults were
not applicable. ``make eco-check`` before it gave ECO CHECK PASS (above).
Setup +10.3 ps at SS, +134.9 ps at TT, +198.9 ps at FF in mode func,
+725.2 ps at SS in shift; hold +18.6 / +10.4 / +2.1 ps in both modes; worst
slew 287.5 ps at SS (``place30810/A``), 284.7 ps at TT and 298.7 ps at FF
(``u_steer/_12541_/C``), 0 pins over 320 ps; worst clock pin 41.5 ps; drop
1.87% (VSS); 114.93 mW; DRC with the stock markers only (52,831); frozen
ports, logic, clock tree, pins, pin order, outline and V7 to M9 unchanged.
Sign-off counts 7 cells added, 1,380 with another master, 0 moved and 150
nets rerouted. ``make signoff`` ended with exit status 2, from the layout
check's clock tree item, after 5 hours 17 minutes (19,005 s) with the runs
beside it.

The release run of this level was made on the working build's ECO, whose
databases are byte for byte those of this build (its GDS has the same size
and differs in 1,596 bytes, the first in the library's header record): it
gave **SIGNOFF PASS** with 30 checks passed, lock and record included (run
record "ECO on placement 9 with buffers"). A release run in the clone
itself was started after ``make signoff`` ended, at 14 threads; it was stopped unfinished after 31 minutes, with 26 checks passed and none failed (routing, goals and the record not yet judged), so its verdict is not claimed.

Views
-----

``make views`` wrote both levels' views in 13 minutes beside the ECO's whole
run; the abstract's M7 check passes at both levels (1,627 reserved tracks,
0 overlaps with the block's 3,254 M7 shapes).
