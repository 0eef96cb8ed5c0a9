ECO on placement 9 with buffers
===============================

The ECO of release 1.0 changed Vt only and left three pins at FF 0.32 ps
over the slew limit (run record "ECO on placement 9"). This record covers
the test of the incremental detailed route that a buffer needs, and the ECO
that adds buffers and routes their nets. Every session here ran by hand in
the working build on the start of placement 9 (``build/eco/start``, the
final database of placement 9), with the scripts of the working tree named
in each section; the trial scripts of the route test were not committed.

Route test
----------

The route of placement 8 after its repair had read about 2.46 million
violations after the router's first colour of clips (run record "Repair
after routing on placement 8"), in two tries on a database that the repair
session had written after an OpenRCX extraction. The ECO start is the
final stage's ``6_final.odb``, which that stage writes before it extracts
(``orfs_write_db`` ahead of ``extract_parasitics`` in the flow's final
report script), and none of the stages before it saves a database after an
extraction: the repair after routing writes a list of swaps, which a fresh
session applies to the routed database.

Test 1, the start as it is. A fresh session read the start, removed fill,
opened the incremental global route, resized the slew net's driver
``u_buffer/place29389`` from BUFx6f to BUFx12f (SLVT), legalised it with
every other cell locked (it moved one row, 0.27 um), took the wires off its
two nets and closed the incremental route (42 s, 2.4 GB). A second fresh
session cleared the guides of the 178,999 nets that kept their wires and ran
the detailed router at 8 threads on the two others (185 and 13 guides):

.. list-table:: Router's first iteration
   :header-rows: 1

   * - Clips done
     - Test 1 (start, two nets)
     - Route of placement 9 from empty
   * - 10%
     - 0
     - 0
   * - 20%
     - 0
     - 0
   * - 30% (first colour)
     - 193
     - 10,120
   * - 50%
     - 193
     - 10,120
   * - 80%
     - 398
     - 26,747
   * - end of the iteration
     - 473
     - 49,576

So the kept wires are not read as violating wholesale: 193 at the point
where placement 8 read 2.46 million. The first iteration still went over
every clip, as from empty: 37 min 7 s and a peak of 39.4 GB at 8 threads
(14 threads took 21 min from empty), with a second job and the release
build's placement beside it. The 473 violations were metal spacing on M1
(134) and M2 (292), shorts (18), end-of-line keep-out (15) and a few more;
the second iteration ended at 425 after about 30 minutes. The test was
stopped at the start of the third iteration to free the memory for the
release build's route, so it did not show convergence, and no DRC report
was written.

Test 2, a database saved after extraction. A fresh session read the start,
extracted it with the patched rules and wrote the database (111 s); the
same change was then applied to that database in a fresh session, and the
router started in another. It was stopped before its first progress line,
because memory was full beside test 1 and the release build. The two
databases were compared net by net instead (``dbWire`` opcodes, lengths and
pin references), each read in a fresh session:

.. list-table::
   :header-rows: 1

   * - Reading
     - Start
     - Saved after extraction
   * - nets whose wire encoding is equal to the start's
     - 179,007
     - 6
   * - sum of wire lengths reported by ``dbWire``
     - 19,741,253
     - 8,934,394
   * - encoding entries
     - 8,818,449
     - 1,629,151
   * - wire ends with an explicit extension
     - 19,330
     - 1,827
   * - references to pins in wires (ITERM, BTERM)
     - 0
     - 102,343

The save after extraction wrote every wire anew, as OpenRCX orders wires,
and dropped pieces that the router had laid (the patches and overlapping
segments of net ``_07_``, for one) and most explicit wire-end extensions,
which fits the M2 pieces that placement 8 lost in its GDS. A router that
reads such wires sees violations nearly everywhere, which is the likely
cause of the 2.46 million; test 2 did not reach a count of its own, so the
cause rests on test 1 and on this comparison.

``scripts/check_eco.tcl`` now fails a database whose wires carry pin
references, which only such a save writes; run on the database saved after
extraction it failed (``FAIL 81672 nets of the ECO carry wires encoded by
extraction``; 49.9 s, 2.8 GB), and it passes the start (0 nets).

The ECO
-------

``IDE_RX_ECO_SWAP_ONLY=0`` is now the default. The first repair round swaps
drivers of nets over 288 ps to SLVT, then opens the incremental global
route, runs ``repair_design`` with a slew margin of 10% (288 ps), legalises
the new cells with every cell of the start locked, takes the wires off the
nets whose pins changed and closes the incremental route. The two later
rounds swap Vt only, for slew, the loads of a net over 320 ps and setup.

The first try ran the Vt setup swaps inside the first round, with the
incremental global route open. The global router then took the wires off
every net of a swapped cell: the round's database had 3,310 nets without
wires where 13 were meant, and ``scripts/check_eco.tcl`` counted 3,303 nets
of the start with other wires. Vt swaps now happen only while no
incremental route is open. That check also failed once on a cell of the
start moved by one site (``tests/eco_moved.tcl``: ``FAIL cell
u_buffer/hold36507 (BUFx2_ASAP7_75t_R) moved``).

Repair rounds (working tree after 68bd79f; 535, 161 and 171 s, up to 8.1 GB
at 4 threads):

* Round 1 (SS and FF): 14 drivers over 288 ps, 8 to SLVT, leaving 3 pins
  over 320 ps and 105 over 288 ps; ``repair_design`` found 7 slew
  violations and inserted 7 buffers in 7 nets, leaving 0 pins over 320 ps
  and 17 over 288 ps. 13 nets touched, 6 wires taken off (7 nets are new).
* Round 2 (FF, sign-off's reading): 0 swaps; 17 pins over 288 ps stay.
* Round 3 (SS, sign-off's reading): 1,354 cells to SLVT for setup, from
  -12.4 to +10.3 ps.

The 17 pins over 288 ps are loads of ``net33698`` (74 loads, 57.8 to 70.5 fF,
driven by ``place33716``, a BUFx10 already in SLVT), up to 298.7 ps at FF
(placement estimates for the changed nets, extraction of the second round
for the rest). ``repair_design``, with SS and FF loaded, left that net
alone; it stays under the 320 ps limit.

Route
-----

First try (working tree of e24e321, 14 threads, nothing beside it): 178,995
nets kept their wires and 13 were routed. Iteration 0 took 21 min 44 s
(as long as from empty) with a peak of 44.3 GB and ended at 583
violations; the next iterations read 429, 427 and then 425 from the fourth
to the twelfth, when the run was stopped. The DRC report after the second
iteration held 425 metal spacing violations on M1 and M2, 3 shorts and one
end-of-line keep-out. Of the 176 signal nets named in it, 126 carry one of
the tree builder's non-default rules (CTS_NDR_*, 139 nets in the layout)
and the rest are their neighbours or the new nets; the other party of most
violations is VDD or VSS (199 and 161), at the pins of the clock gates and
flops in ``u_prefetch``. The router reads the kept wires of those nets
against the rule's doubled spacing, where the sign-off deck passes the
same shapes, and its iterations did not mend them. The same 134 and 292
spacing violations on M1 and M2 made most of the 473 of route test 1.

The route step now takes the rule off each net that keeps its wires for
the route and puts it back before the database is written. Second try
(working tree of a3893b8, 14 threads, the timing sessions below beside it
for a few minutes): 139 nets without their rule for the route, 13 nets
routed; 158 violations after iteration 0, then 4, 2 and 0 after the fourth
iteration. The router took 23 min 8 s, the session 29 min 1 s with fill,
peak 43.2 GB.

Timing after the third round (``eco/eco_timing.tcl``, each mode and
corner in a session of its own, changed nets estimated from placement,
every other net extracted): func SS setup +10.3 ps, hold +18.6 ps; func FF
setup +199.4 ps, hold +2.1 ps; shift SS +725.2 / +29.2 ps; shift FF +863.6 /
+4.5 ps; no pin over 320 ps. Hold through the added cells is +90.0 ps or
more at FF and +178.8 ps or more at SS in mode func (two of them carry no
timed path in mode shift).

Final stage and sign-off of the routed ECO
------------------------------------------

The routed database of the second try went through the flow's final stage
and GDS (``do-finish`` and ``do-gds`` of the variant ``eco``, run by hand
with the lines that ``make eco-gds`` gives, 8 minutes). ``make eco-check``:
0 banned instances; 1,362 new masters, 7 added, 0 removed, 1,369 of
178,601 changed (0.77%); 0 unchanged cells moved; 0 nets with wires
encoded by extraction in the start and in the ECO; 143 nets of the start
with other wires (the clock nets among them, which the route laid again
without their rule), 7 new nets; 8 macros, 661 pins and both grids (84,179
and 84,187 shapes) equal; ECO CHECK PASS.

Timing of the routed ECO (the steps of ``make eco-time-routed`` run by
hand at 2 threads; every net extracted): func SS setup -1.2 ps (1
endpoint), hold +18.6 ps; func FF +198.9 / +2.1 ps; shift SS +725.2 /
+29.2 ps; shift FF +863.6 / +4.5 ps; no pin over 320 ps. Hold through the
added cells is +215.0 ps or more at SS and +107.6 ps or more at FF (func),
so no net that a new cell splits needs hold repair. The setup miss runs
from ``u_aes_pipe_1/out_tag[0]`` through ``wire38610`` (a BUFx16f in RVT
that the first round added, 41 loads) to the enable of the clock gate
``u_prefetch/g_hash[1].u_gate_hash/u_cell``: the load ``u_prefetch/_29286_``
reads 165.7 ps with its input wire, where the placement estimate had left
the path at +10.3 ps.

Sign-off, whole run (``signoff run signoff/ide_rx_eco.toml -j 6`` in the
working build, files of 20716aa): **SIGNOFF FAIL**, 28 checks passed. Slack
failed on setup at SS in mode func, -0.001224 ns on the same path, 1 of
44,476 endpoints; electrical failed only on its pending row, since nothing
failed under it: slew and capacitance passed at every corner, worst slew
287.5 ps at SS (``place30810/A``), 284.7 ps at TT and 298.7 ps at FF
(``u_steer/_12541_/C``, a load of ``net33698``). Frozen (ports, logic,
clock tree, pins, pin order, outline, V7 to M9), LVS, DRC (2,462 s),
routing and the rest passed. Setup +134.9 ps at TT and +198.9 ps at FF in
mode func, +725.2 ps at SS in shift; hold +18.6 ps at SS, +10.4 ps at TT,
+2.1 ps at FF in both modes; 114.93 mW.

Fourth round
------------

The ECO stage ``eco-route`` now ends with a fourth round of
``eco/eco_repair.tcl`` on the routed database (commit de38825): a session of
its own extracts it with the patched rules, and a fresh session reads that
SPEF and swaps Vt only, at SS on sign-off's reading of the SDC. Run by hand
with the target's lines: 0 drivers over 288 ps, 0 loads, 19 cells to SLVT
for setup, -1.2 to +10.3 ps at SS with hold +18.6 ps unchanged; 0 nets
touched; 185 s, 4.8 GB at 4 threads. After the final stage and GDS,
``make eco-check``: 1,380 new masters, 7 added, 1,387 of 178,601 changed
(0.78%), 0 unchanged cells moved, 0 nets encoded by extraction, the same
143 nets with other wires, ECO CHECK PASS.

A whole sign-off run of this database was started and stopped after five
minutes, since a sign-off run (up to about 25 GB) and the detailed route
of the clean build (about 46 GB) do not fit in memory together.

The release run of the same database followed, once that route had
ended (``signoff run signoff/ide_rx_eco.toml --release -j 5`` in the
working build, files of ddd6421, 62 minutes beside the clean build's final
stage, own checks and block sign-off): **SIGNOFF PASS**, 30 checks passed
(lock and record included), antenna, rebuilt, levels and faults not
applicable. Setup +10.3 ps at SS, +134.9 ps at TT, +198.9 ps at FF in mode
func, +725.2 / +815.7 / +863.6 ps in shift; hold +18.6 / +10.4 / +2.1 ps in
both modes; worst slew 287.5 ps at SS, 284.7 ps at TT, 298.7 ps at FF; drop
1.83% on VDD and 1.87% on VSS; 114.93 mW; 0 DRC violations beyond the
stock markers (52,831); sign-off counts 7 cells added, 1,380 with another
master, 0 moved and 150 nets rerouted.
