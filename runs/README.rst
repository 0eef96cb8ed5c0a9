Runs
====

Every run is the flow of this repository from an empty build folder. Timing
is read with ``scripts/timing_report.tcl`` (placement parasitics at SS for
setup, at FF for hold) on the database of the last stage reached, with ideal
clocks before the tree and propagated clocks after it. Runs 1 to 3 were read
after detailed placement by the flow's own report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
   * - place_1
     - 5174e50
     - detailed placement
     - 204,076
     - 26,031
     - -275.5
     - -207.0
     - 1.8
     - not routed
     - not routed
   * - place_2
     - 02ceeb4
     - detailed placement
     - 189,469
     - 24,891
     - -214.4
     - -193.2
     - 4.2
     - not routed
     - not routed
   * - place_3
     - 6d1cd28
     - detailed placement
     - 170,660
     - 22,704
     - -169.6
     - -97.5
     - 2.1
     - not routed
     - not routed
   * - cts_trial
     - 6d1cd28 (hooks of b6ca326)
     - clock tree, global route
     - 170,000
     - not read
     - -50.3
     - -7.1
     - -26.1
     - 0
     - not routed
   * - place_4
     - b50bbc7
     - detailed placement
     - 171,923
     - 22,855
     - -237.2
     - -183.3
     - 0.4
     - not routed
     - not routed
   * - place_5
     - 3c72fb2
     - global route
     - 164,482 placed, 171,784 after the tree
     - 22,627 placed, 23,889 after the tree
     - -30.2
     - -0.4
     - -37.9
     - 0
     - detailed route ran out of memory
   * - place_5b
     - 5a0afe9 (from place_5's placement)
     - global route
     - 171,784 after the tree
     - not read
     - -30.7
     - -0.3
     - -36.1
     - 0
     - not routed

   * - route_5b
     - 5168dc8 (placement 5b's global route)
     - detailed route, GDS, sign-off (stopped)
     - 172,462 after routing
     - not read
     - -43.6 (sign-off, mode func, SS)
     - -1.67 (SS)
     - +8.0 at SS (sign-off); +0.6 at FF (flow's extraction)
     - 0
     - 0 router violations; DRC nothing beyond stock rules
   * - place_6
     - 35a6bd3
     - detailed placement
     - 164,482
     - 22,627
     - -3.9
     - -0.02
     - 2.4
     - not routed
     - not routed
   * - cts_study
     - 4abc7b9 (on placement 6's placed database)
     - clock tree
     - 168,463 after the tree (LEF class CORE)
     - not read
     - -40.6 (-0.1 with clock wires at M5)
     - -5.61 (-0.0002 with M5)
     - -33.9 (+8.7 with M5)
     - not routed
     - not routed
   * - route_6
     - 0f4e424 (placement 6's clock tree)
     - detailed route, GDS, sign-off (whole)
     - 171,859 after routing
     - not read
     - -31.9 (sign-off, mode func, SS)
     - -1.27 (SS)
     - -20.0 at SS, -18.2 at FF (sign-off)
     - 0
     - 0 router violations; DRC nothing beyond stock rules
   * - rail_vias
     - 5bf5ec2 (on placement 6's placed database)
     - power grid only, drop with OpenROAD's analysis
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
   * - place_7
     - 8e75741 (RTL of f31bb97)
     - global route, then detailed route (run record "Route of placement 7")
     - 170,762 at global route
     - 23,641 at global route
     - -0.4 (SS, global route)
     - -0.0004 (SS)
     - +8.2 at SS, +5.1 at FF
     - 0
     - not routed at the record
   * - place_7g
     - 8e75741 with region guides (not kept)
     - detailed placement failed (DPL-0036, 495 cells)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
   * - eco_6
     - eco branch (on placement 6's signed-off layout)
     - ECO repair, before the incremental route
     - 171,981 at the start, 771 changed
     - not read
     - +10.3 (func SS, after, placement estimates)
     - not read
     - -44.7 at FF (func, after, estimates)
     - not read
     - not routed
   * - route_7
     - 8e75741 (RTL of f31bb97)
     - detailed route (0 violations), nothing read after it
     - not read
     - not read
     - not read
     - not read
     - not read
     - 0 at global route
     - 0 router violations
   * - place_8
     - 376a347 (second freeze, 97e62b5)
     - global route
     - not read
     - not read
     - +5.9 (SS, propagated clocks)
     - 0.0 (SS)
     - +15.7 at SS, +5.5 at FF
     - 0
     - not routed at the record
   * - route_8
     - 376a347, sign-off at 5aba4dd
     - GDS, sign-off by check group
     - 177,516 (LEF class CORE)
     - not read
     - -21.9 (func SS, sign-off)
     - -0.195 (func SS)
     - -1.5 at SS, +1.9 at FF
     - 0 at global route
     - 0 router violations; deck passes
   * - eco_8
     - 5aba4dd (on route_8)
     - ECO repair, before the incremental route
     - 177,524 at the start, 219 changed
     - not read
     - +10.1 (SS, after, placement estimates)
     - 0.0
     - +5.8 (after, estimates)
     - not read
     - not routed
   * - route_repair_8
     - 4c2b1e2 and f72505c (on route_8)
     - repair after routing by Vt swaps, final stage, GDS, sign-off
     - 177,516 (LEF class CORE), 631 swapped
     - not read
     - +12.3 (func SS, sign-off)
     - 0.0
     - -1.5 at SS, +1.9 at FF
     - 0 at global route
     - router not run; LVS passes on the rebuilt layout
   * - eco_8b
     - f72505c (on route_repair_8)
     - ECO repair by Vt swaps, ECO check
     - 177,524 at the start, 982 changed
     - not read
     - +10.1 (SS, after, ECO scripts)
     - 0.0
     - +5.6 at SS, +2.3 at FF (after)
     - not read
     - not routed
   * - grid_8
     - 3116274 (on route_8's cells)
     - power grid trial, drop analysis only
     - 177,516 (LEF class CORE)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
   * - cts_leaves_8
     - 2c71a51 (on place_8)
     - tree stage, trials 1 and 2; trial 3 on placement 9, stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not routed
   * - route_repair_8h
     - 2c71a51 (on route_8)
     - repair after routing with the hold guard, sign-off slack only
     - 177,516 (LEF class CORE), 647 swapped
     - not read
     - +12.3 (func SS, sign-off)
     - 0.0
     - +12.2 at SS, +4.0 at FF (sign-off)
     - 0 at global route
     - not streamed
   * - route_9
     - 8f23440, tree stage and after at 2c71a51
     - GDS, sign-off of both levels
     - 178,479 (LEF class CORE)
     - 24,594 (sign-off)
     - +10.2 (func SS, sign-off)
     - 0.0
     - +12.4 at SS, +2.8 at FF (sign-off)
     - 0 at global route
     - 0 router violations; deck passes
   * - eco_9
     - 2c71a51 (on route_9)
     - ECO repair by Vt swaps, final stage, GDS, ECO check, sign-off
     - 178,601 instances, 1,366 changed
     - not read
     - +10.3 (SS, after, ECO scripts)
     - 0.0
     - +16.5 at SS, +2.1 at FF (after, ECO scripts)
     - not rerouted
     - deck passes
   * - eco_9 (loads)
     - working tree after 92363a8 (on route_9)
     - ECO repair rounds with the load step, timing after; not routed or signed off
     - 178,487 cells, 1,369 changed
     - not read
     - +10.3 (SS, after, ECO scripts)
     - 0.0
     - +16.5 at SS, +2.1 at FF (after, ECO scripts); 3 pins at FF up to 0.32 ps over 320 ps
     - not rerouted
     - not streamed
   * - ir_probe_9
     - 2c71a51 (on route_9)
     - drop sessions by hand on the final database, outside the flow
     - 178,601 instances
     - not read
     - not read
     - not read
     - not read
     - not rerouted
     - not streamed
   * - release_1_0
     - 72129a7, fresh clone (from 92363a8 during the flow stages)
     - make signoff: GDS, ECO, sign-off of both levels, release runs, views
     - 178,479 (LEF class CORE); ECO 1,369 of 178,601 changed
     - 24,594 (sign-off)
     - +10.2 (func SS, sign-off); ECO +10.3
     - 0.0
     - +12.4 at SS, +2.8 at FF (sign-off); ECO +16.5, +2.1
     - 0 at global route
     - 0 router violations; deck passes at both levels
   * - eco_buffers_9
     - e24e321, a3893b8 and de38825, working build (on route_9)
     - route test; ECO repair rounds with buffers; incremental route (first try stopped at 425 violations, second 0 violations); final stage; sign-off FAIL on setup (-1.2 ps at SS); fourth round on the routed database; release run SIGNOFF PASS
     - 178,494 cells, 7 added, 1,380 of the start with another Vt (1,387 of 178,601 changed, 0.78%)
     - 24,596 (sign-off)
     - -1.2 (func SS, sign-off) after the third round; +10.3 after the fourth (sign-off release run)
     - 0.0 after the fourth round
     - +18.6 at SS, +2.1 at FF (sign-off, both modes)
     - incremental: 13 nets
     - 0 router violations; deck passes
   * - release_1_1
     - de38825, fresh clone (from 20716aa during the block's flow stages)
     - make signoff: GDS, ECO with buffers and its route, sign-off of both levels, release runs, views
     - 178,479 (LEF class CORE); ECO 1,387 of 178,601 changed (7 added)
     - 24,594 (sign-off); ECO 24,596
     - +10.2 (func SS, sign-off); ECO +10.3
     - 0.0
     - +12.4 at SS, +2.8 at FF (sign-off); ECO +18.6, +2.1
     - 0 at global route; ECO incremental, 13 nets
     - 0 router violations; deck passes at both levels
   * - eco_route_clock
     - ea7956d to 4309c4d, working build (on release 1.1's block)
     - cause of the router's violations with the rules kept; ECO again with the clock wires kept, hold guard and hold round; route of the new nets under the tree's rule (stopped, not converging); clock tree at both levels; ECO whole sign-off run
     - 178,494 cells, 7 added, 1,380 of the start with another Vt (1,387 of 178,601 changed, 0.78%)
     - 24,596 (sign-off)
     - +10.3 (func SS, ECO scripts and sign-off)
     - 0.0
     - +18.6 at SS, +2.1 at FF (ECO scripts)
     - incremental: 13 nets, 0 clock wires changed
     - 0 router violations; ECO check fails on one new wire's rule spacing
   * - eco_hold_probe
     - 9f20bf4 and 61d8547, working build (ECO start of release 1.1's block)
     - first ECO round with the hold uncertainty raised to 13 ps (tests/eco/hold_probe.tcl): stopped with RSZ-0074 after the hold repair, then, with the parasitics read again, 2 delay cells
     - 178,496 cells, 9 added, 0 moved
     - not read
     - -12.4 (func SS, before the setup round)
     - not read
     - -2.9 -> +0.6 at FF (with 13 ps of uncertainty)
     - not routed
     - not routed
   * - release_1_2
     - efbccf8 (block) and f7cd4a1 (ECO), fresh clone, stopped before the ECO's whole run
     - make signoff: GDS, block checks and whole run, ECO with the route that keeps the rule on M4 and up, ECO check
     - 178,479 (LEF class CORE); ECO 7 added, 1,380 of the start with another Vt
     - not read
     - +10.2 (func SS, sign-off); ECO +10.3 (ECO scripts)
     - 0.0
     - +12.4 at SS, +2.8 at FF (sign-off); ECO +18.6, +2.1 (ECO scripts)
     - ECO incremental, 13 nets
     - 0 router violations at both levels; ECO CHECK PASS
   * - main_rtl_1
     - RTL of 8838b23; first run stopped in global routing, second run from an empty folder at 028bd85
     - GDS (utilisation 50.27% at the floorplan, CI's check lists it open)
     - 184,805 (LEF class CORE, routed)
     - not read
     - -4.8 at placement; +10.7 after the route repair (func SS, flow)
     - -30.4 at placement; 0.0 after the route repair
     - -3.1 at FF before the route repair; clock pin slew up to 91.8 ps at TT and 9 pins over 320 ps after it
     - 0
     - 0 router violations
   * - probe_xp_cells
     - RTL of 8838b23, working build, synthesis with the ``xp`` cells allowed
     - floorplan (utilisation 43.68%)
     - 173,674 synthesised
     - 24,446 synthesised
     - not read
     - not read
     - not read
     - not reached
     - not routed
   * - probe_xp_cells (third probe)
     - RTL of 8838b23, working build, synthesis with four ``xp`` cells allowed
     - detailed placement (utilisation 47.31%)
     - 190,393 synthesised
     - 26,628 synthesised
     - -4.3 after the placement repair (func SS, flow)
     - -65.4 after the placement repair
     - not read
     - not reached
     - not routed
   * - cts_far_leaves
     - main_rtl_1's placement, tree stage again with the far-register twins and SRAM buffers at the pins (42a9595)
     - clock tree (worst clock pin slew 27.7 ps at TT, estimated)
     - not read
     - not read
     - +0.062 after the tree's repair (flow)
     - 0.0
     - 2,195 hold buffers, hold margin 10 ps met (flow)
     - not reached
     - not routed
   * - probe_xp_cells (block 1 RTL)
     - RTL of 60a89b9 (block 1 prefetch entries), four ``xp`` cells allowed
     - global placement (utilisation 48.48% at the floorplan)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not reached
     - not routed
   * - close_1
     - main_rtl_1's routed layout, closure on the stock kit (working tree after 42a9595)
     - incremental route, stopped
     - 184,825 (12 added)
     - not read
     - +10.7 (func SS, ECO scripts)
     - 0.0
     - +2.3 at FF on the flow's reading, -17.6 on sign-off's reading with changed nets estimated
     - not read
     - 2 shorts from the third iteration, 74 when stopped
   * - main_rtl_2 (first run)
     - RTL of b28c38b, flow of 51b4b2c, working build
     - tree stage, stopped in its repair
     - not read
     - not read
     - -16.7 at placement; -231.4 at the prefetch clock gate's enable after the tree (flow)
     - -131.1 at placement; -40.3 after the tree
     - not read
     - not reached
     - not routed
   * - main_rtl_2 (second run)
     - RTL of 340c5ce, working build
     - tree stage, stopped in its repair
     - not read
     - 27,383 synthesised
     - -7.0 at placement; -277.2 at the prefetch clock gate's enable after the tree (flow)
     - -108.0 at placement; -23.7 after the tree
     - not read
     - not reached
     - not routed
   * - main_rtl_2 (third run)
     - RTL of ec66dea, working build
     - detailed route (0 violations after seven passes, 3 h 44 min) and the repair after routing by Vt swaps; stopped while the swaps were applied
     - not read
     - 27,471 synthesised
     - -6.6 at placement; +0.02 after the tree's repair, from -245.4 at a prefetch block gate's enable; +0.04 after the global route's repair, from -133.8; -26.5 at SS on the routed extraction, +10.1 after 2,129 swaps to SLVT (flow)
     - -71.3 at placement; 0.0 after the tree's and the global route's repairs
     - +10.0 after the tree's hold repair (1,115 buffers) and after the global route's (926 more); -0.5 at FF on the routed extraction before the swaps (flow)
     - 0 at global route
     - 0 after detailed routing
   * - main_rtl_3 (fourth run)
     - d29652e (RTL of ec66dea), new machine, empty build folder; tree stage again with 5c16b15's chain heads
     - first routing pass stopped at 70%; global route of the new tree stage, whose detailed route was in its first pass at the end of the session
     - not read
     - 27,471 synthesised
     - -6.6 at placement; +0.023 after the tree's repair (+0.078 with the new chain heads); +0.040 after the global route's repair (-0.011 on the new tree, one endpoint) (flow)
     - -71.3 at placement; 0.0 after the repairs
     - +10.0 after the tree's hold repair (1,115 buffers; 1,112 with the new heads) and after the global route's (926 more, from -139.1; 356 from -28.5 on the new tree) (flow)
     - 0 at global route
     - not routed

Each run has its record here, titled by the run. The pictures are
``place_3.png`` (placement 3 after detailed placement), ``place_5.png``
(placement 5 after global route, from the DEF renderer that
``scripts/layout_image.py`` held until release 1.1), and
``route_5b.png`` and ``route_5b_ir.png`` (placement 5b after routing, and the
flow's drop map, both from the flow's final stage, scaled with ImageMagick),
``route_6.png`` and ``route_6_ir.png``, the same for placement 6, and
``place_7.png`` (placement 7 after detailed placement, from the same DEF
renderer), ``route_8_small.png`` and ``route_9_small.png`` (placements 8
and 9 after routing, from the flow's final stage, scaled with ImageMagick),
and ``block_units.png`` (placement 9 after routing, ``make image``: cells
coloured by top-level unit from ``6_final.odb``, with the SRAMs, the I/O
pins and the span of the M7 reservation, without fill, wires or grid).
``signoff.csv`` holds the figures that ``signoff run --record`` wrote.
