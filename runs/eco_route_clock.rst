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
nets as wires laid again.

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
