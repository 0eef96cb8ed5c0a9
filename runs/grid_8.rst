Power grid trial on placement 8
===============================

Sign-off of placement 8 failed the static drop on VSS by a small margin::

  drop/VSS: 3.0519 % (at most 3), 21.4 mV at clkbuf_leaf_176_clk_core_regs (180.306, 190.08)
  drop/VDD: 2.685 % (at most 3), 18.8 mV at clkbuf_5_31_0_clk_core_regs (236.196, 170.37)

Each trial took the routed database of placement 8, removed its grid and its
M7 blockages, built both again from ``flow/scripts/pdn.tcl`` (with
``flow/scripts/m7_reserve.tcl`` after it) and ran OpenROAD's
``analyze_power_grid`` on each rail. The sheet and cut resistances, the
instance power of the workload (113.3 mW, with 4 mW added to each SRAM) and
the feed over the 15 M9 pin straps of each rail were those of sign-off. On the
routed database as it was, the analysis read exactly sign-off's figures
(21.4 mV and 3.05% on VSS, 18.8 mV and 2.69% on VDD), and the grid built again
from the unchanged script gave the same via counts on every cut layer and the
same 3.05% on VSS. The figures below can therefore be read against sign-off's
limit, for these cells and this power. Cells, signal wires and power stay
those of placement 8, so a new placement will move the hot spots.

Cause
-----

The worst VSS point is a pair of BUFx24 buffers (``clkbuf_leaf_176`` and
``clkbuf_sram_67569``) that share one VSS rail in the channel of SRAM pair 2,
4 um below the north core edge. Their own M5 strap is close by, but the
nearest M8 straps, which feed the layers below, stop well short of the north
edge (shapes of the routed layout, in um)::

  VSS M8 2.280 175.080 309.611 176.680    last VSS M8 strap, about 17 um below the core edge
  VDD M8 3.061 178.280 309.547 179.880    last VDD M8 strap, about 14 um below it
  VSS M7 180.544 1.449 180.576 190.737    one-track M7 strap, 0.032 um wide

The north band holds the eight SRAMs, which take 55 of the 113 mW, so its
current has to come down from M8 through the one-track M7 straps
(12.5 ohm/um) and the M5 straps (3.9 ohm/um). VSS is worse than VDD because
its last M8 strap lies 3.2 um further south.

Trials
------

.. list-table::
   :header-rows: 1

   * - Grid
     - V1 cuts on the rails
     - Worst drop VSS
     - Worst drop VDD
   * - placement 8 as routed (M8 at 21.6 um, full V1 arrays)
     - 5,458,936
     - 3.05%
     - 2.69%
   * - the same, built again
     - 5,458,936
     - 3.05%
     - not run
   * - M8 at 10.8 um
     - 5,458,936
     - 1.47%
     - 1.76%
   * - M8 at 10.8 um, V1 cut pitch 0.108 um
     - 1,820,192
     - 1.76%
     - 1.92%
   * - M8 at 10.8 um, V1 cut pitch 0.216 um
     - 910,424
     - 1.78%
     - 2.19%
   * - M8 at 10.8 um, V1 cut pitch 0.54 um (taken)
     - 364,960
     - 1.79%
     - 2.20%

The analysis of the grid that the committed script builds::

  Net              : VSS
  Worstcase IR drop: 1.25e-02 V
  Percentage drop  : 1.79 %
  Net              : VDD
  Worstcase IR drop: 1.54e-02 V
  Percentage drop  : 2.20 %

Halving the M8 pitch took VSS from 3.05% to 1.47%, and the worst point moved
to ``clkbuf_5_30_0`` and ``clkbuf_5_31_0``, two level-5 BUFx24 buffers of the
tree placed in adjacent rows at (235.4, 170.1) um. They sit at the east end
of a row beside the halo of SRAM ``u_sram_bank1_slice3``, about 2.5 um from
the nearest M5 stack of either rail, and the rail beyond them ends at the
halo. The V1 cut pitch adds drop mostly at such points. On VSS the mean
drop over all cells rose by 0.014 mV at a pitch of 0.108 um, while the worst
point rose by 2 mV. Past 0.216 um the worst drop hardly changes, so the grid
takes 0.54 um, one cut in every 15 of the full array.

The grid now has twice the V7 and V8 cuts of before (21,924 and 52,920 per
rail, from 10,962 and 26,460). The earlier trial on placement 6 (run record
"Rail via pitch trial") read a rise of up to 1.4 points from the same
pitches, against at most 0.44 points here. It used a uniform activity of 0.2
and fed the grid over its whole top layer, so its figures do not compare
with these.

The flow's floorplan of this commit builds the same grid (182,480 V1 cuts per
rail, 18 M8 straps per rail, both rails connected by ``check_power_grid``).
On placement 8 with the grid built again, ``scripts/check_supply.tcl``,
``scripts/check_layout.tcl`` and ``scripts/check_abstract.tcl`` (on the
abstract of ``scripts/views.tcl``) report::

  PASS supply: all 864038 supply pins connected
  PASS m7_tracks: 1627 reserved tracks clear of 533 signal and clock shapes and 6380 supply and pin shapes on M7
  abstract: ide_rx, 1627 reserved and 3254 own M7 tracks, 3254 M7 shapes, 0 shape and reserved track overlaps, 0 own tracks open, 0 lines not judged
  abstract: PASS

On the flow's floorplan of this commit, ``scripts/check_floorplan.tcl``
reports::

  PASS m7_clearance: 6380 M7 shapes of the block, none within spacing of a reserved track
  PASS m7_straps: 58 VDD straps on tracks 3k and 58 VSS straps on tracks 3k+1

The 6,380 supply and pin shapes on M7 were 5,336 on placement 8. The
difference is the landing pads of the added V7 arrays, and all of them stay
clear of the reserved tracks.
``check_layout.tcl`` fails only its clock tree check, with placement 8's
figures. ``check_floorplan.tcl`` cannot run its M7 clearance check on a
routed database (its reading of signal wires stops on a missing method, on
placement 8 as well), so that check was run on the floorplan. There the
script fails only its checks of the scan pins and chains, which placement
adds later.

Not checked
-----------

Nothing was routed, so the router's memory with the sparse cuts is an
expectation from the share that run record "Placement 5" measured, not a
figure. DRC of the new V1, V7 and V8 arrays, the drop on the next placement's
own clock buffers, and electromigration (the kit has no current limits) wait
for the next layout and its sign-off.
