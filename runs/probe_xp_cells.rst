Utilisation probe: the smallest drive strengths
===============================================

The mended RTL (four prefetch entries per key slot) fills 50.27% of the
fixed core at the floorplan, against the specification's 48% +/- 1 (run
record "Flow of the mended RTL, first run"). Synthesis follows the
platform's own list of barred cells, which includes every cell of the
smallest drive strengths (``*xp*``). Those are a third smaller than the
x1 cells that take their place:

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Area (um2)
     - x1 or x2 area (um2)
   * - NAND2xp5
     - 0.0583
     - 0.0875
   * - OAI21xp5, AOI21xp5
     - 0.0729
     - 0.1166
   * - XNOR2xp5
     - 0.1312
     - 0.1604 (XNOR2x2), 0.1750 (XNOR2x1)

The late kit update bans only the inverters below x1 and the SLVT XOR2xp5
and XNOR2xp5, so this probe let synthesis use every other ``xp`` cell:

::

  make synth floorplan IDE_RX_FLOW_WORK=<probe folder> IDE_RX_FLOW_THREADS=2 \
    IDE_RX_DONT_USE='*x1p*_ASAP7* INVxp33_ASAP7* INVxp67_ASAP7* XOR2xp5_ASAP7_75t_SL XNOR2xp5_ASAP7_75t_SL SDF* DFFHQx4_ASAP7*'

It ran on the RTL of 8838b23 (main at b41539d), beside the block's detailed
route, and stopped after the floorplan. ``scripts/check_floorplan.tcl`` read
the floorplan database of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesised cells
     - Synthesised area (um2)
     - Utilisation at the floorplan
   * - flow of the mended RTL (platform's list)
     - 184,386
     - 28,422
     - 50.27%
   * - probe (``xp`` cells allowed)
     - 173,674
     - 24,446
     - 43.68%

Sequential area is the same in both (6,779 um2). The ``xp`` cells take
19,061 um2 of the probe's count of instances over all modules, and ABC used
9,207 HB1xp67 delay cells as plain buffers, which a real run must bar.

The probe overshoots: at 43.68% the cells take 26,156 um2, and the core is
about 10% larger than 48% needs, so this route only meets the target with a
smaller outline (about 54,500 um2 of core at 1.6:1), which moves the SRAMs,
pins and grid, or with a partial list. Timing was not judged, since no
placement was run, and the weaker cells' pin access in detailed routing is
untried.

Second and third probes: a short list
-------------------------------------

The next two probes kept the platform's list and lifted the bar only on a
few two-input cells, so that the delay cells, the banned inverters and the
complex ``xp`` gates stay out. Both ran on the RTL of 8838b23 (main at
d178329) in folders of their own, beside the block's route, with the flow's
other settings unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells allowed
     - Synthesised cells
     - Synthesised area (um2)
     - Utilisation at the floorplan
   * - second probe
     - NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5, AOI22xp5, OAI22xp5
     - not read
     - 26,452
     - 47.01%
   * - third probe
     - NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5
     - 190,393
     - 26,628
     - 47.31%

Both lie in the band of 48% +/- 1. The third probe's netlist holds 26,543
NAND2xp5, 19,729 NOR2xp33, 19,198 AOI21xp5 and 14,173 OAI21xp5. We placed it
at 3 threads. ``scripts/check_floorplan.tcl`` on its placement passes every
item (the utilisation item reads 47.31% and fails only because the pending
row is still listed), and the placement repair ends at about the same setup
as the flow of the mended RTL::

  place_repair: slow setup WNS -4.3 ps, TNS -65.4 ps
  place_repair: fast setup WNS 212.3 ps, TNS 0.0 ps

The third probe's list is the candidate for the next layout. The tree
stage, routing and the ECO of the late kit update were not run on it, and
its placement is not the one that was laid out.

The list went into the flow (``flow/flow.mk``) with the block 1 keystream
entries of the posted key slots in the RTL (60a89b9, 1,071 more flip-flops
by Yosys's count before mapping). ``make check-gp`` there passes every
floorplan item:

::

  PASS utilisation: 48.48% of 59879 um2 core in 2_1_floorplan.odb (target 48 +/- 1)
  PASS scan_flops: 24203 SDFH scan flops, 6 plain DFFHQN left (synchronisers)

The scan flip-flops went from 23,132 to 24,203. That leaves 0.52 points of
the band for later RTL changes. Placement with timing, the tree and
routing were not run on it.

With the lazy-refill rules of f6128ac, which add no flip-flop, the same
check read 48.47%.
