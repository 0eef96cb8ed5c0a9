ECO trial on placement 6
========================

The late kit update was applied to a copy of the signed-off database of
placement 6 (run records "Route of placement 6" and "Sign-off of
placement 6"), by the ECO stages of ``eco/eco.mk`` at 4 threads. The trial
ran the kit update, the timing with the new capacitance, three repair
rounds with their incremental global routes, and stopped before the
incremental detailed route. The method is in the document "Late kit
update ECO".

::

  make kit-update
  make eco-start IDE_RX_ECO_FROM=<folder of the signed-off placement 6>
  make eco-time
  make eco-repair
  make -j2 eco-time-after IDE_RX_ECO_THREADS=2
  make eco-check IDE_RX_ECO_ODB=build/eco/repair3/eco_repair.odb

The start was copied by hand, with the files that ``eco-start`` copies, and
the four sessions of ``eco-time`` ran with the target's command lines, one
at 4 threads and then three side by side at one thread each. The first
repair round ran on the script of commit f706037. The later commits added
the second and third rounds and their options, whose defaults leave the
first round as it was, so its database was kept.

Patched kit
-----------

The query found the same eight masters at SS, TT and FF, and the check
passed::

  SS: 8 masters newly marked dont_use: INVxp33_ASAP7_75t_L INVxp33_ASAP7_75t_R INVxp33_ASAP7_75t_SL
      INVxp67_ASAP7_75t_L INVxp67_ASAP7_75t_R INVxp67_ASAP7_75t_SL XNOR2xp5_ASAP7_75t_SL XOR2xp5_ASAP7_75t_SL
  SS     M4      1.10000-1.10000   1.10000      1.10
  SS     M5      1.06000-1.06000   1.06000      1.06
  KIT CHECK PASS

Against the installed kit (``--kit $FLOW_HOME/platforms/asap7``) the same
check fails, as it must::

  FAIL SS: banned masters differ from the expected list (missing: ['INVxp33_ASAP7_75t_L', ...
  FAIL corner SS, model 0, M1: capacitance ratio 1.00000-1.00000, expected 1.10
  KIT CHECK FAIL: 45 problems

The extraction of the start with the patched rules holds 236.61 pF over
171,627 nets, against 216.47 pF in sign-off's SS.spef of the same layout,
which is 9.3% more. The routed wire of placement 6 lies 81.5% on M2 to M4,
so 9.3% is what the two factors give.

Banned instances
----------------

The signed-off layout holds no banned instance, and neither does the ECO.
The flow's list of cells not to use bars ``*xp*``, which covers all eight
masters, so the swap found nothing to do::

  [INFO FLW-0972] eco: 0 banned instances swapped

Timing
------

Each mode and corner was timed in a session of its own with ``SIGNOFF_MODE``
set (``eco/eco_timing.tcl``). Before is the signed-off database with the new
capacitance. After is the database of the third round, with the nets that
the repair changed estimated from placement, since they have no wires yet.

.. list-table:: Worst slack (ps), failing endpoints and pins over the slew limit
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Slew pins before, after
   * - func, SS
     - -48.7 (682)
     - +10.3
     - -17.2 (1)
     - -42.8 (1)
     - 78, 23
   * - func, FF
     - +215.3
     - +215.9
     - -15.5 (6)
     - -44.7 (6)
     - 81, 27
   * - shift, SS
     - +711.6
     - +717.7
     - -2.1 (1)
     - -27.6 (1)
     - 78, 23
   * - shift, FF
     - +850.3
     - +853.6
     - -4.1 (1)
     - -32.9 (1)
     - 81, 27

Setup at SS, which the new capacitance took from -31.9 to -48.7 ps, passes
after the first round and stays there. Hold does not. Its worst path in
every mode and corner after the repair is the same one, from ``scan_in[15]``
to the scan input of ``u_release/slot_data[1][93]``. Its routed net from
``input449`` carried about 22 fF, which the start's hold reading includes.
The second round put a hold buffer in that net, and the two parts are now
estimated at 0.4 and 0.5 fF, so the arrival at the scan input fell by
34 ps at SS although a buffer was added. The route will put part of that
wire back::

     1    0.4    9.9   24.6  468.8 v hold34852/Y (BUFx2_ASAP7_75t_R)
     1    0.4    8.2   18.6  487.4 v input449/Y (BUFx2_ASAP7_75t_L)
     1    0.5   10.2   24.3  511.7 v hold34873/Y (BUFx2_ASAP7_75t_R)
                10.2    0.0  511.7 v u_release/slot_data[1][93]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                             -42.8   slack (VIOLATED)

The rounds got there as follows. Hold of func at FF and SS and the slew
pins are read in fresh sessions on each round's database.

.. list-table::
   :header-rows: 1

   * - Database
     - Hold, func FF
     - Hold, func SS
     - Slew pins SS, FF
   * - first trial, changed nets read without wire
     - -22.3 (9)
     - +4.9
     - 23, 26
   * - round 1
     - -17.9 (11)
     - -5.9 (1)
     - 23, 27
   * - round 2 with the steps of round 1
     - -17.9 (11)
     - -5.9 (1)
     - 23, 27
   * - round 2 without ``repair_design``, both corners in one session
     - -11.8 (6)
     - -5.9 (1)
     - 23, 27
   * - rounds 2 at FF and 3 at SS, as committed
     - -44.7 (6)
     - -42.8 (1)
     - 23, 27

The first trial read the nets that it changed without wire, and ended at
+5.1 ps of hold at FF in its own session. The estimate of every net before
the extraction is read fixed that reading. Round 1 then ended at +5.1 ps in
its own session and read -17.9 ps in a fresh one. A second round with the
same steps did the same. A scratch session on its database read -17.9 ps,
and +5.0 ps after a ``repair_design`` that changed no cell, so later rounds
leave ``repair_design`` out. A round with both
corners loaded then ended at +5.1 ps and read -11.8 ps at FF with FF alone,
on the ``scan_in[15]`` path, whose input delay counts from a reference
register that depends on the corners loaded. Rounds 2 and 3 therefore load
one corner each. Round 2 began from the same -74.6 ps of hold TNS at FF as
the fresh reading, repaired 31 endpoints within its 5 ps margin and ended
at +5.1 ps, but its buffer on the ``scan_in[15]`` path took that path's
routed wire out of the reading, as above. Round 3 began at -42.8 ps on that
path at SS, and its hold repair then read +11.3 ps without changing a cell,
the same kind of change of view as after ``repair_design``::

          0 |       0 |       0 |            0 |    +0.0% | -42.839 | -42.839 | u_release/slot_data[1][93]$_DFFE_PP_/SI
      final |       0 |       0 |            0 |    +0.0% |  11.320 |   0.000 | u_prefetch/g_block0[10].value[32]$_DFF_P_/SI

We have not found what changes the resizer's view, so its own end figures
are not to be trusted on this database, and the fresh readings above are the
ones recorded.

The slew misses are the 55 loads of ``u_verdict/net23107``, a BUFx10 with
24.2 fF of extracted wire. ``repair_design`` counts the net as repaired and
changes nothing on it.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Resized
     - Added
     - Removed or moved
     - Nets touched
     - Wires destroyed
   * - 1
     - 629
     - 111 (19 slew buffers, 74 setup buffers, 5 clones, 13 hold buffers)
     - 0
     - 1,880
     - 1,769
   * - 2 (FF)
     - 0
     - 30 hold buffers
     - 0
     - 60
     - 25
   * - 3 (SS)
     - 1
     - 0
     - 0
     - 2
     - 2

A changed instance is one whose master differs from the start, an added or a
removed instance, over the start's instances without fill, decap and taps.
Pin swaps (58 instances) change connections only and are not counted.
``scripts/check_eco.tcl`` on the database of round 3::

  banned instances: 0 at the start, 0 in the ECO
  changed instances: 630 new masters, 141 added, 0 removed, 771 of 171981 (0.45%, limit 12.0%)
  macros: 8 compared
  pins: 660 compared, 0 changed
  grid: VSS, 83513 shapes equal
  grid: VDD, 83521 shapes equal
  ECO CHECK PASS

On a copy of the start with one inverter swapped to ``INVxp33``, one SRAM
moved by one site (54 nm), one shape added to the ``clk_core`` pin and one
M2 shape added to VDD, the check fails on each of the four (and on the share with
``IDE_RX_ECO_LIMIT_PCT=0``)::

  FAIL 1 banned instances remain
  FAIL macro u_buffer/u_sram_bank0_slice0/u_macro was fakeram_256x64 {56430 152112} MY FIRM and is fakeram_256x64 {56484 152112} MY FIRM
  FAIL pin clk_core changed its shapes
  FAIL supply net VDD: 83521 shapes at the start, 83522 in the ECO, not all equal
  ECO CHECK FAIL: 4 problems

Every one of the 2,011 nets without wires in the database of the first
trial carries a global-route guide, so a detailed route can start from a
saved database. This was not checked on the database of round 3.

Run times and memory
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Minutes
     - Peak memory (GB)
   * - kit update and its check
     - 4
     - 0.7
     - not measured
   * - extraction, start or a repaired database
     - 2 to 4
     - 1.4 to 2.2
     - 1.1 to 1.2
   * - timing, one mode and corner
     - 1 to 4
     - 2.6 to 3.4
     - 2.2 to 3.3
   * - repair, round 1 (SS and FF)
     - 4
     - 13.4
     - 7.6
   * - repair, round 2 (FF)
     - 4
     - 4.3
     - 4.1
   * - repair, round 3 (SS)
     - 4
     - 3.9
     - 4.8
   * - ECO check
     - 1
     - 0.3
     - 2.0

What did not run
----------------

* The incremental detailed route (``make eco-route``), which reruns the
  router on the whole block, and so fill, the final stage and the GDS
  (``eco-final``, ``eco-gds``). The hold after the repair stands on
  placement estimates of the changed nets until then, and misses on the
  ``scan_in[15]`` path by up to 44.7 ps in that reading. Neither the hold
  nor the slew target is met.
* Sign-off of the ECO, apart from ``signoff run signoff/ide_rx_eco.toml
  --only lock``, which passed. The [frozen] table has not been judged on an
  ECO database.
* The ECO check on a final database. It ran on the repaired database before
  fill.
* Port registers are still up to 71.9 ps from the mean clock arrival, as in
  the signed-off layout. The ECO adds no clock buffers.
* Hold in shift mode reads -2.1 ps at SS before the ECO, where sign-off read
  -20.0 ps on the old capacitance in both modes. Mode func reads -17.2 ps
  here. The cause of the difference in shift has not been found.
