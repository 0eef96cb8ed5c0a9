Clock tree: far registers and SRAM clock buffers
================================================

The routed layout of the mended RTL (run record "Flow of the mended RTL,
first run") missed the specification's 60 ps of clock pin slew at TT on
four pins. Three were prefetch flip-flops that the builder had hung on leaf
nets spread over 42 to 48 um, 29 to 46 um from their leaf buffer:

::

  route repair: clock pin u_prefetch/g_block0[18].value[125]$_DFF_P_/CLK at 91.6 ps at TT
  route repair: clock pin u_prefetch/g_block0[18].value[59]$_DFF_P_/CLK at 64.8 ps at TT
  route repair: clock pin u_prefetch/g_mask[23].value[13]$_DFF_P_/CLK at 91.8 ps at TT
  route repair: clock pin u_buffer/u_sram_bank0_slice2/u_macro/clk at 61.8 ps at TT

The flip-flops of one prefetch entry sit next to their data, so each gated
branch covers most of the prefetch, and its leaves are wide. On the tree
stage's database, 77 leaf nets had a register more than 30 um from the leaf
buffer. The placement estimate read those pins at 45 ps at most, while the
routed wires (down from M5 to the pin, with detours) doubled it. The fourth
pin is an SRAM, whose buffer stood beside the register leaf that it copies,
about 30 um from the SRAM's clock pin, and read 63.2 and 66.1 ps on the two
slice 2 SRAMs already on estimated wires (31 ps for an SRAM 11 um away).

``flow/scripts/cts_post.tcl`` now moves the registers of a leaf that lie
more than 24 um from its buffer, by quadrant, to a twin of the buffer that
is fed from the same net and placed at their centre, and places each SRAM
buffer at the SRAM's clock pin. Both add no stage.

Both changes ran on the tree stage of the same placement (the flow of the
mended RTL at 028bd85, ``make cts`` at 4 threads in a scratch folder with
the earlier stages copied in), and the result was read with
``scripts/clock_tree_report.tcl`` and with a probe session that reads every
register clock pin's slew at TT on placement estimates:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Leaf twins
     - Clock pins 25 to 30 ps / 30 to 45 ps / over 60 ps at TT
     - Worst clock pin slew at TT (ps)
     - Skew / insertion at SS (ps)
     - SRAM arrivals at SS (ps)
     - Hold buffers
   * - before
     - 0
     - 150 / 47 / 2
     - 66.1 (SRAM)
     - 53.2 / 430.4
     - 411.2 to 424.3
     - 2,283
   * - after
     - 205 (388 registers)
     - 72 / 0 / 0
     - 27.7
     - 50.7 / 432.2
     - 411.7 to 417.0
     - 2,195

Setup after the tree's repair was +0.006 ps before and +0.062 ps after. The
205 twins are BUFx24 cells of 0.437 um2 each, about 90 um2 or 0.15% of the
core, and come after the floorplan's utilisation is read. The stage took
21 minutes at 4 threads against 14 at 8.

Not run: routing of this tree. The estimate under-read the routed slew of
far registers by about half, so the routed figure is still open.
