ECO on the repaired placement 8
===============================

The ECO of the late kit update ran again on placement 8 after its repair
after routing (record "Repair after routing on placement 8", layout of
4c2b1e2), now by Vt swaps only (``IDE_RX_ECO_SWAP_ONLY=1``), with
``make -j3 eco-time eco-repair IDE_RX_ECO_THREADS=4`` beside the whole
sign-off run of that layout.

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
changed, so no net is timed by an estimate.

Not run: the timing after the repair in sessions of their own, the ECO check,
the final stage, GDS, sign-off and views of ``ide_rx_eco``. The start of this
ECO was saved after an extraction, like the layout it came from, and its GDS
would drop the same M2 segments, so the ECO must start again from the layout
of f72505c. The 16 slew misses at SS before the ECO were not read again
after it, since the log of the first round's slew step was overwritten when
the chain restarted on the rebuilt layout.
