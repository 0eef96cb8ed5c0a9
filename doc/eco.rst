Late kit update ECO
===================

The late kit update reached ide_rx after placement 6 had been routed and
signed off. It bans some weak cells and raises wire capacitance, and we apply
it as an ECO on the signed-off routed database. The RTL, the floorplan and
the flow stay as they are. The targets are those of the specification
(Late kit update): no banned instance, every timing target met with the new
capacitance, at most 12% of the instances changed, and no macro, pin or
grid shape moved.

Patched platform
----------------

``make kit-update`` builds a patched copy of what the update touches under
``build/kit`` from the installed platform (``$FLOW_HOME/platforms/asap7``).
Nothing of the kit is committed.

The Liberty files are the platform's own list (AO, INVBUF, OA, SEQ and
SIMPLE) for LVT, RVT and SLVT at SS, TT and FF, 15 files per corner.
``eco/kit_update.py`` reads every cell's Vt and drive strength from its
name, evaluates the function of its output, and bans by rule:

* every inverter (one input, output ``!A``) with a drive below 1, in R, L
  and SL,
* the SLVT two-input XOR and XNOR of the smallest drive in the library.

Each banned cell gets ``dont_use : true`` in its Liberty group, and
``build/kit/banned.tsv`` lists it with its replacement. The replacement is
the allowed cell with the same function, pins and Vt and the smallest drive.

.. list-table:: Banned masters (every corner)
   :header-rows: 1

   * - Master
     - Vt
     - Replacement
   * - ``INVxp33``, ``INVxp67``
     - R, L, SL
     - ``INVx1`` of the same Vt
   * - ``XOR2xp5``
     - SL
     - ``XOR2x1_ASAP7_75t_SL``
   * - ``XNOR2xp5``
     - SL
     - ``XNOR2x1_ASAP7_75t_SL``

Note that the flow's own list of cells not to use already bars ``*xp*``, so
the signed-off layout holds none of these masters. The ban matters for any
cell that the ECO or a later run adds, and the patched Liberty enforces it
without the flow's list.

Capacitance is scaled in two places, the layer RC values of ``setRC.tcl``
and the OpenRCX rules (``rcx_patterns.rules``). In the rules, the coupling
and fringe columns of every table of a metal level are scaled, and the
distance and resistance columns and the resistance tables are kept.

.. list-table:: Capacitance factors
   :header-rows: 1

   * - Layers
     - Factor
   * - M1 to M4
     - 1.10
   * - M5 to M7
     - 1.06
   * - M8, M9, Pad
     - 1.00

The averaged ``set_wire_rc`` values of ``setRC.tcl``, which only estimated
nets use, are scaled by 1.10, the larger factor. Our own
``flow/scripts/layer_rc.tcl`` sets only M8 and M9, so it is unchanged.

``scripts/check_kit.py`` runs in the target. It compares the patched copy
with the installed kit and fails unless every corner marks exactly the
eight expected masters, keeps every cell, and shows each layer's capacitance
ratio new/old within 1e-4 of its factor at every sign-off corner of
``signoff/ide_rx_eco.toml``, with resistance unchanged. Run against the
unpatched kit, it fails on all three corners.

ECO stages
----------

Every stage reads the copy of the signed-off layout that ``make eco-start``
makes in ``build/eco/start`` (``IDE_RX_ECO_FROM`` names the folder of the
signed-off layout), so that a later flow run can't change the start. The
block's own closure (``make close``) runs the same stages on the stock kit,
in ``build/close`` and the flow variant ``close``, with a first round that
also reads TT and splits clock leaves. It is not yet part of sign-off (run
record "Closure trial on the mended RTL").

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``eco-start``
     -
     - ``build/eco/start``: 6_final.odb, 6_final.sdc, 6_final.v, 1_2_yosys.v
   * - ``eco-time``
     - ``eco/eco_extract.tcl``, ``eco/eco_timing.tcl``
     - SPEF of the start with the patched rules, timing of each mode at SS, TT and FF, hold of every endpoint under 150 ps
   * - ``eco-repair``
     - ``eco/eco_repair.tcl``, three rounds
     - banned swap, slew repair with buffers, setup repair by Vt swaps (``build/eco/repair1`` to ``repair3``)
   * - ``eco-time-after``
     - ``eco/eco_timing.tcl``
     - timing of the repaired database
   * - ``eco-route``
     - ``eco/eco_route.tcl``; ``eco/eco_extract.tcl`` and ``eco/eco_repair.tcl`` (hold round and fourth round)
     - ``build/eco/route/5_route.odb`` after an incremental detailed route of the nets without wires, and fill; ``build/eco/hold4`` and ``build/eco/repair4`` after Vt swaps on the routed extraction, the latter copied to ``5_route.odb`` of the flow variant ``eco``
   * - ``eco-final``, ``eco-gds``
     - the flow's final stage
     - ``6_final.odb`` and ``6_final.gds`` of the variant ``eco``, with the patched platform
   * - ``eco-time-routed``
     - ``eco/eco_extract.tcl``, ``eco/eco_timing.tcl``
     - timing of the routed ECO in each mode at SS, TT and FF, with hold and setup through each added cell, and every endpoint whose hold fell by more than 1 ps with the changes on its path (``hold_drops_MODE_CORNER.tsv``)
   * - ``eco-check``
     - ``scripts/check_eco.tcl``
     - the ECO's own targets on ``IDE_RX_ECO_ODB``
   * - ``eco-check-layout``
     - ``scripts/check_layout.tcl``
     - our clock tree check (skew and insertion of ``clk_core`` at SS) on the ECO, with the patched Liberty and the routed extraction

The repair slews to 288 ps, 10% under the limit, as the block's repair
does, and then repairs setup. Drivers of nets over 288 ps go to SLVT, which
keeps every wire. In the first round (``IDE_RX_ECO_SWAP_ONLY=0``, the
default) the resizer then buffers a net that stays over 288 ps or resizes
its driver (``repair_design -slew_margin 10``) inside an incremental global
route. New and resized cells go into the space that fill leaves: every cell
of the start whose master keeps its footprint (the same master, or another
Vt of it) is locked during legalisation. Every net of an added, resized or
moved cell, and every net whose pins changed, loses its wires, and the
incremental global route lays guides for it. The later rounds change Vt
only, between the LVT, RVT and SLVT versions of a cell, which share
footprint and pins (``flow/scripts/vt_repair.tcl``): drivers over 288 ps to
SLVT; on a net with a pin still over 320 ps, each load to the Vt whose input
pin has the least capacitance (RVT in this kit) where its own setup slack
allows; then every cell on a setup path under the margin to SLVT. Vt swaps
never happen while an incremental global route is open, because the global
router then takes the wires off every net of a swapped cell (3,303 nets in
a trial, run record "ECO on placement 9 with buffers").

``eco-route`` then routes the nets without wires by the router's
incremental mode: the nets that keep their wires lose their guides, so that
the router lays no track for them and can't rip them up, and the run must
end with 0 violations. The tree builder's nets carry a non-default rule
(double spacing), which the router tapers to the default rule near each
pin and records in the wire as paths without the rule. The router ignores
those records when it reads a wire back, so with the rules kept it judged
the clock nets' own pin-access shapes at double spacing and stopped at 425
violations (run record "ECO route that keeps the clock wires"). The taper
lies on the lowest layers only (M1 to M3 on placement 9), so for the route
each rule reads the default spacing on the layers where a kept net has a
tapered path and keeps its own spacing above them; the router then keeps new
wires at the rule's spacing from the clock segments on M4 and up, and the
rules get their own spacing back after the route. Since the router writes
back every wire it reads, the step sets aside the wire of every clock net
and every net with a rule, routes with a copy, and puts the original back,
rule records included, after checking that the copy kept its shapes. On
M1 to M3 new wires are kept from ruled clock segments at the default
spacing only, so ``eco-check`` checks the rule's spacing between them on
every layer.
The ECO uses this incremental route, not a route of the whole placement:
once the database saved after an extraction was found to be the cause of
the violations read on placement 8, the incremental route converged, and it
changes the fewest wires. On placement 9 it routed 13 nets in four
iterations, 21 minutes in the router and 26 for the step, with a peak of
43.4 GB at 14 threads (run record "Release 1.1 build").
With ``IDE_RX_ECO_SWAP_ONLY=1`` the first round swaps Vt only as well, no
net loses its wire and the router is not run; a banned master whose
substitute has another size then stops the ECO.

The route of placement 8 after its repair read about 2.46 million
violations against kept wires (run record "Repair after routing on
placement 8"), on a database written after an extraction. Such a save
writes every wire anew: on placement 9 it changed the wires of 179,001 of
179,007 nets, halved the wire length that the database reports and dropped
nine in ten explicit wire-end extensions. The ECO start itself, written by
the final stage before its extraction, read 193 violations at the same
point of the router's first iteration (run record "ECO on placement 9 with
buffers"). No stage of the flow or of the ECO saves a database after an
extraction: extractions write SPEF only, and the repair after routing
writes a list of swaps.

The new capacitance reaches the timer by extraction with the patched rules.
Scaling a SPEF by layer was not an option, because OpenRCX writes no layer
on a capacitance. Each mode and corner is timed in a session of its own, as
sign-off does, with ``SIGNOFF_MODE`` set, so that the SDC applies the same
case analysis.

Each banned instance is swapped to its replacement first. Setup is
repaired to a margin of 10 ps. Every net is estimated from placement before the
extracted wires are read, so that a net which the repair changes, and whose
wires no longer fit its pins, is timed by its placement estimate. The
timing after the repair reads the same way: the extraction of the repaired
database leaves out the nets without wires, and those keep their estimate.

The repair runs in three rounds, each in a session of its own that starts
from the database of the round before and its extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Corners
     - Reading of the functional SDC
     - Repairs
   * - 1
     - SS and FF
     - the flow's (``scan_en`` free)
     - slew: SLVT drivers, then buffers and resized drivers (with ``IDE_RX_ECO_SWAP_ONLY=1``: slew, loads and setup by Vt)
   * - 2
     - FF
     - sign-off's (``SIGNOFF_MODE=func``)
     - slew, loads and setup by Vt
   * - 3
     - SS
     - sign-off's
     - slew, loads and setup by Vt
   * - hold, on the routed database
     - FF
     - sign-off's
     - hold by slower Vt, the hold guard's list for round 4, then slew, loads and setup by Vt
   * - 4, on the routed database
     - SS
     - sign-off's
     - slew, loads and setup by Vt, on every net's extracted route

Every round first reads hold at its corners in its fresh session. Cells on
paths under the hold guard (10 ps) are kept out of its setup swaps, as in
the block's repair after routing, and so are the cells that the earlier
rounds listed at their corners (``hold_guard.txt`` of each round), since a
round loads one or two corners only. On a path that fails hold, each data
cell moves one Vt slower where its own setup slack stays 15 ps above the
margin. The first round can also add delay cells: after its slew swaps it
runs the resizer's hold repair to 0 ps, ahead of ``repair_design``, and
the delay cells go into the space that the fill left while every cell of
the start stays locked. The rounds after it change Vt only.

Two things make the later rounds necessary (run record "ECO trial on
placement 6"). After ``repair_design`` the timer no longer reads the
extracted parasitics everywhere, even where it changed nothing: a database
made with the first round's steps read -17.9 ps of hold at FF in a fresh
session, and +5.0 ps after a ``repair_design`` that changed no cell.
And with both corners loaded, the port budgets of the SDC count from another
reference register than with one, as sign-off times them: the hold of
``scan_in[15]`` at FF read +5.1 ps with both corners and -11.8 ps with FF
alone. The later rounds therefore leave ``repair_design`` out and load one
corner each.

The hold round and the fourth round run after the route (part of
``eco-route``). The first three read each changed net by its placement
estimate, and on placement 9 the routed ECO then missed setup at SS by
1.2 ps, through a buffer that the first round added (``wire38610``, 41
loads; run record "ECO on placement 9 with buffers"). The routed database
is extracted in a session of its own, and both rounds read that SPEF into
fresh sessions of ``eco/eco_repair.tcl``: the hold round at FF, whose list
of cells under the hold guard the fourth round keeps out of its setup
swaps at SS. Both swap Vt only, so every wire stays and no second route is
needed. Each writes its database after ``read_spef``, which leaves wires as
they are, never after an extraction.

ECO targets
-----------

``scripts/check_eco.tcl`` compares an ECO database with the start and fails
on any of these:

* an instance of a master in ``banned.tsv``,
* more than 12% changed instances,
* a macro with another master, place, orientation or status,
* a pin with other shapes,
* any difference in the special wires and vias of VDD and VSS, on every layer,
* a cell of the start that moved although its master kept its footprint
  (the same master, or another Vt of it),
* a wire that names the pins it joins, in the start or the ECO, which only a
  database saved after an extraction carries,
* a clock net or a net with a non-default rule whose wire differs from the
  start in its encoding, unless the ECO changed its pins,
* a box of a routed net (new, or with changed pins) closer to a clock
  segment laid under the tree's rule than that rule's spacing.

It also counts, without judging them, the resized cells that moved and the
other kept nets whose wires changed, since the router may lay a kept net
again. It names them as neighbours of a routed net (a changed shape within
5 um of one of its shapes) or others. On release 1.1's ECO database the
check fails with 137 nets with a rule whose encoding changed (run record
"ECO route that keeps the clock wires"), and the spacing check fails on a
database with one probe wire 16 nm from a ruled clock segment
(``tests/eco/rule_spacing_probe.tcl``).

A changed instance is an instance whose master differs from the start, an
added instance or a removed one. The share counts them over the start's
instances, fill, decap and tap cells aside, since the final stage places
those anew.

Sign-off judges the same ECO with ``signoff/ide_rx_eco.toml``. Its [frozen]
table starts from ``build/eco/start/6_final.odb`` and keeps ports, logic,
clock tree, pins, pin order and outline, and every shape on V7 to M9. It
leaves out placement, because detailed placement legalises the changed
cells, and the grid below M8, whose layers carry rerouted signal wires.
The check above covers macros and those grid shapes.

Weaknesses
----------

* Until the incremental detailed route has run, the nets that the repair
  changed are timed by their placement estimate, and a route can be much
  longer (run record "ECO trial on placement 6"). The routed net from ``input449`` to the scan input of
  ``u_release/slot_data[1][93]`` carried about 22 fF. Once a hold buffer split
  it, its two parts were estimated at 0.4 and 0.5 fF, and the hold of that
  path went from -11.8 to -44.7 ps at FF. Hold on such paths can only be
  judged after the route. The hold round reads the routed nets at FF, and
  mends hold there by slower Vt only.
* The resizer's own reading changes during a repair without an edit: a
  hold repair on the third round's database began at -42.8 ps and ended at
  +11.3 ps with no cell changed. Only a fresh session's reading counts.
* The hold guard of a round that loads SS only (rounds 3 and 4) rests on
  the FF lists of the rounds before it. A cell that was over the guard at
  FF in those rounds can still be swapped to SLVT for setup, and the last
  FF reading is the routed timing after round 4, which repairs nothing.
* The delay-cell step of the first round has acted only on a probe: on
  placement 9 the slew swaps leave no hold miss. With the hold uncertainty
  raised to 13 ps (``tests/eco/hold_probe.tcl``), it mended two misses at
  FF (-2.9 ps) with two delay cells and moved no cell of the start; before
  the parasitics were read again after it, the same probe stopped
  ``repair_design`` with ``RSZ-0074`` (run record "ECO hold step on a
  probe"). The probe's database was neither routed nor signed off. The
  later rounds can only swap Vt, so a hold miss that a Vt swap can't mend
  after the route would need another incremental route.
* With IDE_RX_ECO_SWAP_ONLY=1 the ECO can't buffer a net: on placement 9
  three pins at FF then stay about 0.3 ps over 320 ps, on a net of 46 loads
  whose driver is already SLVT (run record "ECO on placement 9").
* Reading a pin's ``slack_max`` property ahead of ``replace_cell`` leaves
  the session's worst slack stale: after the load step read slack that way,
  the first round reported -1,679.3 ps of setup at SS where a fresh session
  read +10.3 ps. The load step reads slack by path search instead. The hold
  step of the flow's repair after routing (``vt_repair_hold``) still reads
  ``slack_max`` before its swaps, which is the likely cause of the -909 ps
  that its session read after them (run record "Route of placement 9");
  only fresh sessions' figures are quoted.
* The router's incremental mode goes over every clip in its first
  iterations, as a route from empty does: about 22 minutes and 44 GB at 14
  threads for the first, whatever the number of changed nets (run record
  "ECO on placement 9 with buffers").
* The router can't read the taper of a net with a non-default rule, so on
  the layers with a taper (M1 to M3) the route reads the tree's rules with
  the default spacing, and the router keeps new wires there only at the
  default spacing from ruled clock segments (166 boxes on M2 and 1,088 on
  M3 on placement 9). ``eco-check`` judges the rule's spacing afterwards,
  not the router. On placement 9 no guide of a routed net on M2 or M3
  covers such a segment. Before the rule was kept on M4 and up, one new
  wire (``u_dispatch/net27547``, M5) ran 24 nm from a ruled segment where
  the rule asks 48 nm, in release 1.1 too, and a route of the new nets
  under the tree's rule did not converge in 30 iterations (run record
  "ECO route that keeps the clock wires").
* ``repair_design``, with SS and FF loaded, left ``net33698`` (74 loads,
  BUFx10 in SLVT) up to 298.7 ps at FF, over the 288 ps aim and under the
  320 ps limit.
* ``repair_design`` leaves the slew of ``u_verdict/net23107`` (a BUFx10
  with 55 loads and 24.2 fF of extracted wire) over 320 ps at its far pins.
  It counts the net as repaired without changing it.
* The ECO does not move port registers toward the mean clock arrival, since
  a clock buffer would change the clock tree that [frozen] keeps. The tree
  stage of the flow balances them, and Vt swaps on data cells leave them
  where they were.
