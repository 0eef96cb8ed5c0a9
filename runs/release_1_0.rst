Release 1.0 build
=================

``make signoff SIGNOFF_FLAGS=--record JOBS=8`` ran in a fresh clone of
92363a8 with an empty build folder, from 19:59 on the day of the run. While
its flow stages ran, the clone was moved to 72129a7, which changes the ECO's
repair script (the load step, run record "ECO on placement 9"), documents
and pending rows only; no input of a flow stage differs between the two
commits, so the build is that of ``make signoff`` on a clean checkout of
72129a7. Beside it, in the same clone and once the block's GDS existed,
``make eco-gds``, ``make eco-time eco-time-after`` and ``make views`` were
run, and so were the release runs of both levels; ``make signoff`` then
found the ECO's stages up to date.

The flow
--------

Synthesis to GDS took 2 hours 50 minutes. Detailed routing took 79 minutes
25 seconds at 14 threads with a peak of 45.5 GB (router log), and left 0
violations. The databases of synthesis, placement and the clock tree are
byte for byte those of placement 9 (``build/flow9``), the logs of global
routing differ only in paths and times, and the sign-off run wrote the same
17 figures to ``runs/signoff.csv`` as the run of placement 9 (the file is
unchanged). So the layout of release 1.0 is placement 9.

Own checks
----------

* ``make xcheck``: XCHECK PASS (1,995 ``clk_core`` and 497 ``clk_reg``
  edges).
* Scan shift: SCAN_SHIFT PASS, all 17 chains (1,342 to 1,393 flops in the
  16 ``clk_core`` chains, 76 in ``clk_reg``), 84 s.
* ``scripts/check_layout.tcl``: every item passes except the clock tree,
  skew 98.6 ps and insertion 458.0 ps at SS (limits 60 and 400 ps), so the
  target ``make signoff`` fails, as it must while that target is missed.

Sign-off of ide_rx
------------------

The whole run in ``make signoff`` (``--record``) gave SIGNOFF PASS with 27
checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
were not applicable. Lock is not applicable in this clone because the
locked limits are not beside it; the run of placement 9 in the working
copy compared them and passed. Its figures are those of placement 9:
setup +10.2 ps at SS, hold +2.8 ps at FF, 114.1 mW, drop 1.86% (VSS).

The release run, ``signoff run signoff/ide_rx.toml --release``, gave
SIGNOFF PASS with 28 checks passed, the record (19 figures within 2% of
``runs/signoff.csv``) included; lock, frozen, antenna, rebuilt, levels and
faults were not applicable.

The ECO
-------

The ECO stages with the load step (``build/eco`` of the clone) changed 1,369
of 178,601 instances (0.77%): 8 slew drivers and 1,358 cells on setup paths
to SLVT, and the 3 loads of the slew net that were in LVT to RVT. Banned
instances 0 at the start and after; ECO CHECK PASS. Timing by the ECO
scripts, each mode and corner in its own session, before and after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Pins over 320 ps after
   * - func SS
     - -12.4 (39 endpoints)
     - +10.3
     - +16.5
     - +16.5
     - 0
   * - func FF
     - +199.4
     - +199.4
     - +2.1
     - +2.1
     - 3 (up to 320.32 ps)
   * - shift SS
     - +725.2
     - +725.2
     - +29.2
     - +29.2
     - 0
   * - shift FF
     - +863.6
     - +863.6
     - +4.5
     - +4.5
     - 3 (up to 320.32 ps)

Sign-off of ide_rx_eco
----------------------

The whole run in ``make signoff`` gave SIGNOFF OPEN: 28 checks passed
(record included), electrical open on its pending row (3 pins at FF, up to
0.3203 ns against 0.32 ns in both modes), lock, antenna, rebuilt, levels
and faults not applicable. ``make signoff`` ended at 00:44 with exit status
2, from the layout check's clock tree item; 4 hours 45 minutes in all, with
the runs beside it.

The release run, ``signoff run signoff/ide_rx_eco.toml --release``, gave
SIGNOFF FAIL: 28 checks passed (record included) and electrical failed on
the three pins at FF, 0.3203 ns against 0.32 ns in both modes, since a
release run admits no pending item. Setup +10.3 ps at SS, +134.9 at TT,
+199.4 at FF (func), hold +16.5 / +10.4 / +2.1 ps, drop 1.87%.

Views
-----

``make views`` wrote both levels' views in 15 minutes; the abstract's M7
check passes at both (1,627 reserved tracks open).
