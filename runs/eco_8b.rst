ECO on the repaired placement 8
===============================

The ECO of the late kit update ran again on placement 8 after its repair
after routing (record "Repair after routing on placement 8", layout of
f72505c), now by Vt swaps only (``IDE_RX_ECO_SWAP_ONLY=1``), with
``make eco-time eco-repair eco-time-after IDE_RX_ECO_THREADS=4`` beside
the whole sign-off run of the block.

Before the ECO, with the new capacitance (``eco/eco_timing.tcl``)::

  eco timing: func slow setup WNS -12.7 ps TNS -73.1 ps (20 endpoints), hold WNS 5.6 ps TNS 0.0 ps (0 endpoints), max slew violations 16
  eco timing: func fast setup WNS 211.1 ps TNS 0.0 ps (0 endpoints), hold WNS 2.3 ps TNS 0.0 ps (0 endpoints), max slew violations 0
  eco timing: shift slow setup WNS 650.5 ps TNS 0.0 ps (0 endpoints), hold WNS 26.1 ps TNS 0.0 ps (0 endpoints), max slew violations 16
  eco timing: shift fast setup WNS 835.7 ps TNS 0.0 ps (0 endpoints), hold WNS 0.8 ps TNS 0.0 ps (0 endpoints), max slew violations 0

The repaired block keeps 34 ps of the 50 ps that the new capacitance took
from placement 8 before its repair (record "ECO on placement 8").

The first round (SS and FF, the flow's reading of the SDC) found no banned
instance and gave 982 cells another Vt, all of them resized in the count of
``eco/eco_repair.tcl``, none added, removed or moved; the second (FF) and
third (SS, sign-off's reading) changed nothing::

  eco, before the repair: slow setup WNS -12.7 ps, TNS -73.1 ps, hold WNS 5.8 ps, TNS 0.0 ps
  eco, after the repair: slow setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 5.8 ps, TNS 0.0 ps
  eco: 0 swapped, 982 resized, 0 added, 0 removed, 0 moved of 177524 cells
  eco, after the repair: slow setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps

The share is 982 of 177,524 cells (0.55%) against the 12% allowed. No wire
changed, so no net is timed by an estimate. The slew step found 13 drivers
over 288 ps, of which 5 could go to SLVT; 16 pins stay over 320 ps at SS.

This chain ran twice. The first start had been saved after an extraction,
like the layout it came from; a later make rebuilt the block's layout with
the swap list of f72505c, and the chain restarted from it, with the same
figures. After the repair, each mode and corner in a session of its own
(``make eco-time-after``)::

  eco timing: func slow setup WNS 10.1 ps TNS 0.0 ps (0 endpoints), hold WNS 5.6 ps TNS 0.0 ps (0 endpoints), max slew violations 16
  eco timing: func fast setup WNS 211.1 ps TNS 0.0 ps (0 endpoints), hold WNS 2.3 ps TNS 0.0 ps (0 endpoints), max slew violations 0
  eco timing: shift slow setup WNS 650.5 ps TNS 0.0 ps (0 endpoints), hold WNS 26.1 ps TNS 0.0 ps (0 endpoints), max slew violations 16
  eco timing: shift fast setup WNS 835.7 ps TNS 0.0 ps (0 endpoints), hold WNS 0.8 ps TNS 0.0 ps (0 endpoints), max slew violations 0

``make eco-check IDE_RX_ECO_ODB=build/eco/repair3/eco_repair.odb``::

  banned instances: 0 at the start, 0 in the ECO
  changed instances: 982 new masters, 0 added, 0 removed, 982 of 177638 (0.55%, limit 12.0%)
  macros: 8 compared
  pins: 661 compared, 0 changed
  grid: VSS, 83513 shapes equal
  grid: VDD, 83521 shapes equal
  ECO CHECK PASS

Not run: the route step (which would only copy the database), the final
stage, GDS, sign-off and views of ``ide_rx_eco``. The 16 slew misses at SS
need buffers, which a swap-only ECO can't add.
