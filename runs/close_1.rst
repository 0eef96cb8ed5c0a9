Closure trial on the mended RTL
===============================

The whole sign-off of the routed mended RTL (run record "Flow of the mended
RTL, first run") failed on three checks that the repair after routing can't
mend with Vt swaps: clock pin slew at TT (far prefetch registers and one
SRAM), slew at FF on one net in ``u_verdict`` whose SLVT driver feeds 76
loads (321.8 ps against 320 ps), and hold at FF on two SRAM write-data pins
(-3.1 ps) whose paths are RVT already. The late kit update ECO already adds
buffers, delay cells and an incremental route that keeps every other wire,
so we ran its steps on the stock kit as the block's own closure (``make
close``, flow variant ``close``), with a first round that also reads TT and
splits a clock leaf with a pin over 58 ps. The trial ran the targets of
``eco/eco.mk`` by hand on the routed database of that flow (working tree
after 42a9595), at 4 threads and 14 for the route.

The first round found the five clock pins and the hold and slew misses:

::

  eco: clock pin u_prefetch/g_mask[23].value[13]$_DFF_P_/CLK at 91.8 ps at TT
  eco: 4 leaf nets with clock pins over 58 ps at TT, 3 registers moved to 3 twins of their leaf buffers
  eco: after repair_design, 21 pins over 288 ps, 1 over 320 ps
  eco: 0 banned swapped, 0 to another Vt, 0 resized, 12 added, 0 removed, 0 moved of 184813 cells

.. list-table::
   :header-rows: 1

   * - Round
     - Corners
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells added
     - Time
   * - start
     - SS, FF, TT
     - 10.7
     - -3.1
     -
     -
   * - 1 (flow's reading)
     - SS, FF, TT
     - 10.7
     - +2.3
     - 12
     - 27 min
   * - 2 (sign-off's reading)
     - FF
     -
     - -17.6
     - 0
     - 4 min
   * - 3 (sign-off's reading)
     - SS
     - 10.7
     -
     - 0
     - 4 min

The SRAM clock pins were not split, because the trial's step took only
registers onto a twin. The step now also moves the slow pin itself and
removes a leaf buffer left without loads, which was not run. Round 2 read
-17.6 ps of hold at FF on ``u_buffer/u_sram_bank1_slice1/u_macro/wd_in[60]``
with the changed nets estimated from placement, and its Vt swaps had no
slower cell left. That reading was not checked on routed wires.

The incremental route read 251 violations after its first iteration (47
min), 5 after the second (50 min, both over every clip, at a peak of 44.1
GB) and 2 from the third on, both shorts on M2 between a new net and a
kept one:

::

  violation type: Short
    srcs: net:u_prefetch/_16911_ net:u_dispatch/net39402
  violation type: Short
    srcs: net:u_verdict/_00222_ net:u_verdict/net39400

A kept net has no guides, so that the router never rips it up, and the new
buffers' pins sit under kept M2 wires. Later iterations went to 1, then 17
and 74, and we stopped the run after 2 h 5 min. No closed layout was
written, and the final stage, the GDS and sign-off were not run.

The stage stays outside the chain that sign-off reads until the route
converges. The next step is to let the nets whose kept wires cross a new
cell be routed again, with guides taken from their own wires.
