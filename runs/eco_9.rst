ECO on placement 9
==================

The ECO of the late kit update ran on the final database of placement 9
(record "Placement 9") with ``make IDE_RX_FLOW_WORK=build/flow9
IDE_RX_ECO=build/eco9 eco-time eco-repair eco-time-after eco-gds`` and then
``eco-check``, at commit 2c71a51, with the patched platform of ``make
kit-update`` and Vt swaps only (``IDE_RX_ECO_SWAP_ONLY=1``). The chain took
35 minutes from the copy of the start to the ECO's GDS.

No banned master was in the start, so nothing was swapped for the ban. The
first repair round, at SS and FF in one session, moved 8 slew drivers and
1,358 cells on setup paths to SLVT. Rounds two (FF) and three (SS), each on
the round before with sign-off's reading of the SDC, changed nothing::

  [INFO FLW-0990] vt repair: 14 drivers over 288 ps, 8 to SLVT, 3 pins over 320 ps left (105 over 288 ps)
  [INFO FLW-0994] vt repair: 1358 cells to SLVT for setup, WNS 10.3 ps, 0 endpoints under 0 ps
  [INFO FLW-0974] eco: 0 swapped, 1366 resized, 0 added, 0 removed, 0 moved of 178487 cells

Timing with the new capacitance, each mode and corner in its own session
(``eco/eco_timing.tcl`` on the ECO's extraction, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Pins over 320 ps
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
     - 3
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
     - 3

The three pins over the limit at FF are inputs on one net of 46 loads,
320.44 to 320.64 ps, whose driver ``u_buffer/place29389`` is a BUFx6f
already in SLVT. Only a larger driver or a buffer mends them, and either
needs the incremental route that this block can't use.

Loads of the slew net
---------------------

A probe session on the repaired database at FF (func, the ECO's
extraction) read 10.9 ps of slew at the driver's output and 320.6 ps at the
last load: the slew comes from the wire (24.6 fF of wire, 22.4 to 29.3 fF
of pins). Moving the driver of the BUFx6f's input, a BUFx3 in LVT, to SLVT
took that input from 19.3 to 18.2 ps and changed no load's slew by 0.01 ps.
Three loads were in LVT (``_45785_``, ``_45743_``, ``_44791_``), whose
input pins have 0.646 fF at FF against 0.645 fF in RVT for AND3x1 ``C``
(0.676 fF in SLVT); moved to RVT, they took the worst pin from 320.64 to
320.32 ps.

The repair now has that step (``eco_repair_loads`` in
``eco/eco_repair.tcl``, between the slew and the setup swaps). The chain
run with it on the same start (``build/eco10``, scripts of the working tree
after 92363a8) gave::

  [INFO FLW-0990] vt repair: 14 drivers over 288 ps, 8 to SLVT, 3 pins over 320 ps left (105 over 288 ps)
  [INFO FLW-0978] eco: 1 nets over 320 ps, 3 loads to the Vt of least input capacitance, 0 kept for setup, 3 pins over 320 ps left
  [INFO FLW-0994] vt repair: 1358 cells to SLVT for setup, WNS 10.3 ps, 0 endpoints under 0 ps
  [INFO FLW-0974] eco: 0 swapped, 1369 resized, 0 added, 0 removed, 0 moved of 178487 cells

and, each mode and corner in a session of its own, setup and hold as in the
table above (func SS +10.3 / +16.5, func FF +199.4 / +2.1, shift SS +725.2
/ +29.2, shift FF +863.6 / +4.5 ps) with the three pins at 320.12 to
320.32 ps at FF: half of the miss is left. Every load of the net is now in
RVT, the Vt of least capacitance, so no swap is left to make.

A first version of the step read each load's setup slack with the pin
property ``slack_max`` before its swap. The session's worst setup slack
then read -484.3 ps at SS, and -1,679.3 ps with the step ahead of the setup
swaps, where a fresh session read +10.3 ps; the setup swaps themselves
were the same 1,358 cells. The step reads slack by path search instead, and
the session's reading agrees with the fresh one.

``scripts/check_eco.tcl`` on the ECO's final database::

  banned instances: 0 at the start, 0 in the ECO
  changed instances: 1366 new masters, 0 added, 0 removed, 1366 of 178601 (0.76%, limit 12.0%)
  macros: 8 compared
  pins: 661 compared, 0 changed
  grid: VSS, 84179 shapes equal
  grid: VDD, 84187 shapes equal
  ECO CHECK PASS

A changed instance is one whose master differs from the start's, or which
is new or gone. The route step found every net with its wires and did not
run the router.

Sign-off
--------

The first whole run of ``signoff/ide_rx_eco.toml`` (``--record``) failed
only its sdc check: the ECO's configuration gave no driver for
``fab_np_ready``, which the block's configuration has. With that entry
added, the second run passed every check but electrical, which is open on
its pending row (the three pins above, 0.3206 ns against 0.32 ns in both
modes at FF).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +10.3 / +134.9 / +199.4
     - +16.5 / +10.4 / +2.1
   * - shift
     - +725.2 / +815.7 / +863.6
     - +16.5 / +10.4 / +2.1

The drop is 1.83% on VDD and 1.87% on VSS. DRC passes on the same 128
windows as the block's run, LVS passes, and so do the frozen check (ports,
logic, clock tree, pins, pin order, outline and V7 to M9 against the
start), the rtl comparison and equivalence with the block's synthesis, and
the gate-level bench with the swapped cells.
