ECO route that keeps the clock wires
====================================

The ECO of release 1.1 routed its changed nets with the tree builder's
non-default rules lifted from every kept net and put back afterwards,
because with the rules kept the router had stopped at 425 spacing
violations. This record finds the cause of those violations, corrects what
release 1.1 said about the clock wires, and gives the route that keeps every
clock wire as it was. Every session ran by hand in the working build, on the
start of placement 9 (``build/eco/start``) and on the third repair round of
release 1.1's ECO, unless a section names another database.

The router's violations with the rules kept
-------------------------------------------

We read the router's DRC report after its second iteration of the try with
the rules kept (429 markers, ``-drc_report_iter_step 1``). The try itself
read 583, 429, 427 and then 425 in each of nine more iterations. The
markers by kind:

.. list-table::
   :header-rows: 1

   * - Markers
     - Rule and layer
     - Shapes
   * - 176
     - spacing, M2
     - clock net and VSS or VDD rail
   * - 85
     - spacing, M1
     - clock net and rail
   * - 63
     - spacing, M2
     - signal net and rail
   * - 37
     - spacing, M2
     - clock net and signal net
   * - 35
     - spacing, M1
     - signal net and rail
   * - 33
     - other (spacing between signal or clock nets, 3 shorts, one end-of-line keep-out on M3)
     -

A script of ours (kept out of the repository) listed, for the first ten
markers on a clock net, every shape of both nets within 60 nm. All ten lie
at the input pin A of a BUFx24 clock buffer (SLVT) that a net with the rule
drives, where the pin reaches the cell's bottom or top edge:

.. list-table::
   :header-rows: 1

   * - Marker (um)
     - Layer
     - Clock net (rule)
     - Clock shape
     - Other shape
   * - (26.154, 57.789) to (26.190, 57.807)
     - M1
     - ``clknet_0_u_prefetch/g_mask[5].store_clk`` (CTS_NDR_8)
     - pin A of ``clkbuf_3_0_0_...g_mask[5]``, bottom at 57.807, merged with the M1 of the access via
     - VSS rail, top at 57.789
   * - (26.095, 57.789) to (26.195, 57.816)
     - M2
     - same net
     - access wire (26.100, 57.816) to (26.190, 57.834)
     - VSS rail on M2, top at 57.789
   * - (31.378, 57.519) to (31.415, 57.546)
     - M2
     - ``clknet_0_u_prefetch/g_mask[4].store_clk`` (CTS_NDR_9)
     - M2 of the access via at (31.401, 57.555)
     - VDD rail on M2
   * - (49.153, 49.266) to (49.199, 49.284)
     - M2
     - ``clknet_1_0_0_u_prefetch/g_block0[14].store_clk`` (CTS_NDR_40)
     - access wire and via at (49.167, 49.257)
     - M2 wire of ``u_prefetch/_02716_``
   * - (47.970, 65.889) to (48.006, 65.907)
     - M1
     - ``clknet_1_0_0_u_prefetch/g_block0[13].store_clk`` (CTS_NDR_41)
     - pin A of ``clkbuf_3_3_0_...g_block0[13]``
     - VSS rail
   * - (47.902, 64.269) to (47.939, 64.296)
     - M2
     - ``clknet_1_0_0_u_prefetch/g_block0[9].store_clk`` (CTS_NDR_28)
     - M2 of the access via at (47.925, 64.305)
     - VSS rail on M2
   * - (47.794, 65.349) to (47.831, 65.376)
     - M2
     - ``clknet_1_0_0_u_prefetch/g_block0[10].store_clk`` (CTS_NDR_44)
     - M2 of the access via at (47.817, 65.385)
     - VSS rail on M2
   * - (47.974, 65.889) to (48.011, 65.916)
     - M2
     - ``clknet_1_0_0_u_prefetch/g_block0[13].store_clk``
     - M2 of the access via at (47.997, 65.925)
     - VSS rail on M2
   * - (49.954, 64.854) to (49.991, 64.872)
     - M2
     - ``clknet_0_u_prefetch/g_mask[4].store_clk``
     - M2 of the access via at (49.977, 64.881)
     - M2 wire of ``clknet_3_4_0_u_prefetch/g_mask[4].store_clk``
   * - (55.422, 49.149) to (55.458, 49.167)
     - M1
     - ``clknet_1_0_0_u_prefetch/g_block0[9].store_clk``
     - pin A of ``clkbuf_3_1_0_...g_block0[9]``
     - VSS rail

Every gap is 18 to 27 nm, which the default rule allows (18 nm on M1 and
M2) and the tree's rule does not (36 nm). The shapes are exactly the block's
own: the same script on the router's output of the block
(``5_2_route.odb``) printed the same shapes, no net of that database differs
in its shapes from the ECO start, and its 139 nets with a rule have the same
encoding there as in the start. So no later stage changed them. The
clock buffers are the same masters in both databases, and the LVT, RVT and
SLVT versions of BUFx24 have the same pin A.

The router tapers a net with a non-default rule to the default rule within
a few tracks of each pin, so that it can reach pins like these, and it
records the taper in the database: the M2 access wire of the first marker is
a wire path without a rule, while the M3 to M6 paths of the same net above
it carry the rule's layer rules. When it reads a routed net back, the router
ignores these rule records: every shape of the net then counts as laid under
the net's rule, and the router's check applies the rule's spacing to the
tapered shapes at the pins. The router can't rip up a kept net, which has no
guides, so the 425 markers stay. The sign-off deck judges the same shapes at
the default spacing and passed them in the block.

What release 1.1 did to the clock wires
---------------------------------------

With the rules lifted for the route, the router converged, and release 1.1
said that it laid 143 nets of the start again, clock nets among them. A
comparison of every net's shapes between the start and release 1.1's ECO
(segments with their extensions and vias) finds only 6 nets with other
shapes, the 6 nets whose pins the ECO changed. The 137 other nets are nets
with a rule (2 of the 139 have none of their paths under the rule) whose
shapes stayed exactly, but whose encoding lost every rule record: the
router writes back every wire that it reads, and it wrote these as nets
without a rule, since the rule was lifted. Putting the net's rule back
afterwards did not restore the records, so that database says that the
clock wires were laid under the default rule. Our ECO check counted these
nets as wires laid again. The check of release 1.2 fails on that database:

.. code-block:: text

   wires: 13 routed nets (7 new, 6 of the start with other pins)
   wires: 137 clock or rule nets with other wires (0 with other shapes)
   FAIL 137 clock or rule nets have other wires than at the start, 137 of them without changed pins (0 with other shapes; for example {aes_clk\[0\]} {aes_clk\[1\]} clk_core clk_reg ghash_clk)
   ECO CHECK FAIL: 1 problems

Its rule-spacing part finds no ruled clock segment there, since the rule
records are gone, and fails on a probe database instead
(``tests/eco/rule_spacing_probe.tcl``, one wire 16 nm from a ruled segment
of ``clk_core`` on M6, where the rule asks 64 nm).

The route that keeps the clock wires
------------------------------------

The router can't read the taper, so kept shapes of a clock net can only be
judged at the default spacing they were laid with. The route step
(``eco/eco_route.tcl``) therefore still lifts the rules for the route, and
for every clock net and every net with a rule it detaches the net's wire,
gives the router a copy, and afterwards compares the copy's shapes with the
original's and puts the original back, byte for byte, rule records
included; a copy with other shapes stops the step. The router can't rip up
the kept clock nets, so it keeps new wires at the default spacing from
them, and ``scripts/check_eco.tcl`` now checks the rule's spacing between
every box of a routed net and every clock segment laid under the rule.

Route of placement 9 with the clock wires kept
----------------------------------------------

The working build ran the ECO's stages again from the start with these
scripts (commits ea7956d to 3b0b06f, and 4309c4d for the timing reports).
The repair rounds made the same changes as in release 1.1: round 1 swapped
8 slew drivers to SLVT and added 7 buffers (13 nets to route), round 3
swapped 1,354 cells to SLVT, and round 4 swapped 19 more on the routed
extraction. The route set aside the wires of 1,587 clock nets (139 of them
with a rule), routed the 13 nets and put every original back:

.. code-block:: text

   [INFO FLW-0981] eco route: 178995 nets keep their wires (1587 clock or rule nets set aside, 139 of them read without their non-default rule), 13 nets to route
   [INFO DRT-0199]   Number of violations = 158.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0985] eco route: 1587 clock and rule nets have their own wires again, 139 their non-default rule

A first run of the same route on release 1.1's third round, alone on the
machine, took 27.6 minutes for the step with a peak of 43.4 GB at 14
threads (its database was not written, because the script was edited while
it ran). The run of the working build took 54 minutes in the router, 61.9 for the
route session and 68.5 for ``make eco-route`` with the extraction and the
two rounds after it, with a peak of 42.0 GB, since the clean clone's block
route ran beside it for its first half and both went to swap.

``scripts/check_eco.tcl`` on the result:

.. code-block:: text

   wires: 13 routed nets (7 new, 6 of the start with other pins)
   wires: 0 clock or rule nets with other wires (0 with other shapes)
   wires: 0 other kept nets laid again next to a routed net:
   wires: 0 other kept nets laid again elsewhere:
   rule spacing: u_dispatch/net27547 M5 (114624 83760 114648 83976) 24 from clknet_1_1_0_u_prefetch\/g_block0\[10\].store_clk (114576 80644 114600 88680), rule 48 (database units)
   rule spacing: 8250 ruled clock boxes, 3 routed boxes closer than the rule
   ECO CHECK FAIL: 1 problems

So no kept net was laid again: every clock wire keeps its shapes and its
encoding, and no other kept net changed. The routed nets have the same
shapes as in release 1.1, so that release had the same spacing miss,
which its stripped rule records hid from the check.

The spacing miss
----------------

One new wire, ``u_dispatch/net27547`` on M5, runs 24 nm beside a clock
segment that the tree's rule keeps 48 nm clear, over about 0.24 um. The
sign-off deck passes it (the default spacing is 24 nm), and the clock net's
capacitance rises by that short coupling only. We tried to route the 13
nets under the tree's rule themselves, so that the router keeps them at
double spacing from every shape. That route did not converge: 1,135
violations after the first iteration, 197 after the ninth, then up to 568
and 381 for the last five of 30 iterations, mostly spacing and shorts on
M2 and M3 between the new nets and kept wires near their pins. We stopped it
after 48 minutes. On these commits the miss stayed open and ``make
eco-check`` failed on it; the route of the next section mends it.

The rule on the layers without a taper
--------------------------------------

The taper lies on M1 to M3 only: of the 139 rule nets' boxes in the ECO
start, paths without the rule hold 543 on M1, 1,236 on M2 and 479 on M3,
and none above; the ruled paths hold 166 boxes on M2, 1,088 on M3, 1,625 on
M4, 3,148 on M5 and 2,223 on M6. The route step of 9f20bf4 therefore keeps
the rule on every kept rule net and lowers each of the 51 rules' spacing to
the default on the layers where a kept net has a tapered path (M1 to M3),
for the route only; the rules get their own spacing back after it. The
router then keeps new wires at the rule's spacing from the clock segments
on M4 and above, and the tapered pin-access shapes below are read at the
default spacing, as they were laid. No guide of the 13 nets to route on M2
or M3 covers a ruled box of those layers (read on the third round's
database), so the lowered layers hold no ruled segment that the route
could pass.

The route ran in the clean clone of release 1.2 (run record "Release 1.2
build"): 158, 4, 2 and 0 violations, as before; the router took 31 min 9 s,
the session 36 min 8 s with fill, peak 45.7 GB at 14 threads. Of the 13
routed nets, 12 have the same shapes as in the working build's route of
4309c4d; ``u_dispatch/net27547`` no longer runs beside the ruled segment
on M5 (its M5 wire and two VIA45 are gone) and turns on M2 to M4 instead.
``scripts/check_eco.tcl`` on that route's database: 0 clock or rule nets
with other wires, 0 other kept nets laid again, 8,250 ruled clock boxes and
0 routed boxes closer than the rule, ECO CHECK PASS.

Hold
----

No round found a hold miss to mend, so no cell went to a slower Vt and
the first round's resizer hold repair was not called (``FLW-0965``: 0
misses). The hold guard kept 100 cells out of the setup swaps in rounds 1
to 3 (all of them found by round 1, at SS and FF together) and 106 in round
4 (the hold round at FF on the routed database added 6). The setup swaps
were the same as in release 1.1, so the guard took no cell that setup
needed.

Worst slack by the ECO's scripts (``make eco-time`` on the start with the
patched kit, ``eco-time-routed`` on the routed ECO, each mode and corner in
a session of its own, in ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Endpoints whose hold fell by more than 1 ps
   * - func, SS
     - -12.4
     - +10.3
     - +16.5
     - +18.6
     - 250 (lowest after +60.0)
   * - func, TT
     - +134.9
     - +134.9
     - +10.4
     - +10.4
     - 194 (lowest after +32.3)
   * - func, FF
     - +199.4
     - +199.4
     - +2.1
     - +2.1
     - 214 (lowest after +9.4)
   * - shift, SS
     - +725.2
     - +725.2
     - +29.2
     - +29.2
     - 58 (lowest after +60.0)
   * - shift, TT
     - +815.7
     - +815.7
     - +14.3
     - +14.3
     - 80 (lowest after +38.5)
   * - shift, FF
     - +863.6
     - +863.6
     - +4.5
     - +4.5
     - 85 (lowest after +26.7)

Worst hold stays where it was in every view. The endpoints whose hold fell
are listed, with the changes on their paths, in ``runs/eco_hold_drops``.
Most drops come from the setup swaps to SLVT on the path, for example
``u_dispatch/ghash_hash_key[97]`` at FF, 15.2 to 9.4 ps through two cells
of round 3 (``_11313_`` AOI21x1 and ``_11312_`` OA211x2, RVT to SLVT). It
held 15.2 ps at FF, over the 10 ps guard, so the guard let its cells go. The
largest drop is the scan input of ``u_dispatch/row_write_data[195]``, 69.4
to 26.9 ps at FF, through two buffers that round 1 added on the slew net.
At FF 27 endpoints (42.0 ps or more after) have no changed cell on their
worst hold path or its nets; the script does not name their cause, and the
largest of them fell 4.4 ps (``u_release/g_ring[0].u_ring/cursor_plain``).

Clock tree at the ECO level
---------------------------

Our layout check's clock tree item, with the patched Liberty and the
extraction with the patched rules, on the start and on the ECO, and with
the platform's own files on the block:

.. list-table:: ``clk_core`` at SS
   :header-rows: 1

   * - Database and parasitics
     - Skew (ps)
     - Insertion (ps)
   * - block, final stage's extraction
     - 77.0
     - 415.6
   * - block, global-route estimate (``make check-layout`` until this record)
     - 98.6
     - 458.0
   * - ECO start, patched kit
     - 80.1
     - 422.9
   * - routed ECO, patched kit
     - 80.1
     - 422.9

The ECO reads exactly what its start reads with the new capacitance, to
0.1 ps in every figure of both clocks at both corners, so the ECO itself
changes nothing of the tree; the kit update adds 3.1 ps of skew and 7.3 ps
of insertion.

Sign-off
--------

The whole sign-off run of ``ide_rx_eco`` on the working build's ECO
(``signoff run signoff/ide_rx_eco.toml``, 33 minutes):

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS ide_rx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Sign-off after the ECO (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.3
     - +134.9
     - +199.4
     - +18.6
     - +10.4
     - +2.1
   * - shift
     - +725.2
     - +815.7
     - +864.8
     - +18.6
     - +10.4
     - +2.1

Power is 114.93 mW, the static drop 1.87%, and the worst clock pin slew
41.5 ps at TT, as in release 1.1. The deck judges the new wire beside the
ruled clock segment at the default spacing, so sign-off does not see the
spacing miss.

Not run
-------

``make signoff`` on a clean checkout of these commits did not run to its
end: the clean clone built the block up to global routing, byte for byte as
far as it went (synthesis and clock tree compared), and its detailed route
was stopped to give the ECO's route the memory. The release runs of both
levels and ``make views`` were not run on these commits. The first round's
delay-cell step never found a hold miss to mend.
