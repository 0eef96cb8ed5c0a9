Repair after routing on placement 8
===================================

The routed layout of placement 8 (record "Route of placement 8") missed
setup by 21.9 ps at SS in sign-off, hold by 1.5 ps at SS from ``scan_in[8]``,
the slew limit on 16 pins at SS and the clock pin slew limit on one pin
(61.6 ps at TT on ``u_prefetch/block0_wanted[3]``, which hangs on a level-2
net of the tree). The repair after routing (``flow/scripts/route_repair.tcl``)
was meant to take all four with buffers and resized cells and an incremental
route of the nets they change.

Incremental route
-----------------

The first try (flow of 72012d8 with the clock pin buffer added) repaired
at 14 threads and started the router on 325 nets without wires (127 cells
added, resized or moved, one clock buffer among them). The router's first
pass reached 38 GB at 10% of the clips and then 73 GB (37 GB in memory, 36 GB
in swap), since the repair session still held its timing data, and after the
first colour of clips it read 2,460,247 violations, against 9,773 at the same
point of the first route from empty. It was stopped.

The database still carried the guides of every net from the global route
(1,837,529 guides read), and track assignment laid 1.44 million wires. In the
second try every net that kept its wire lost its guides (12,235 guides
left), and the router ran in a session of its own, which started at 2.4 GB.
Its first pass still rose to 44.8 GB at 20% of the clips (25 GB of swap) and
read 2,460,396 violations after the first colour. The kept wires, which the
sign-off deck reads as clean (0 violations in 128 windows), are therefore
read as violating by the router on this block, for a reason not found. That
try was stopped too.

Vt swaps only
-------------

The LVT, RVT and SLVT versions of a cell share footprint and pins, so a swap
keeps every wire. The stage now repairs with such swaps only
(``flow/scripts/vt_repair.tcl``): drivers of nets over 288 ps of slew go to
SLVT, the resizer repairs setup with its Vt move alone, and on each hold path
under 5 ps the data-path cell with the most setup slack goes one Vt slower,
taken back if setup falls under its margin. Two rounds run, the second on a
new extraction. A check at the end fails the stage if any cell was added,
removed or moved, or changed to anything but another Vt of the same size
(``tests/vt_guard.tcl`` shows it failing on a resized and on a moved cell).
The clock pin over the slew limit needs a buffer and so a route, so the
stage now only reports it.

The Vt repair first went through the resizer (``repair_timing -sequence
vt_swap``). Its swaps stopped the session with a segmentation fault in the
global router's net callback (``addDirtyNet``) when no incremental global
route was open, and with one open, the resizer read -21.9 ps before and
+10.4 ps after (91 swaps), and the session then stopped on a failed bounds
check in the timing graph. Swaps made in the database alone
(``swapMaster``) left stale graph edges, and the next path search stopped on
the same check. The stage now swaps with the timer's own ``replace_cell``,
outside the resizer, so every net keeps its extracted wires.

Result
------

The repair (flow of 4c2b1e2) found 3 drivers over 288 ps and took them to
SLVT, which left no pin over 320 ps in its reading, and then took 628 cells
on setup paths to SLVT::

  route repair, before: slow setup WNS -21.9 ps, TNS -195.0 ps, hold WNS 0.8 ps, TNS 0.0 ps
  route repair, before: fast setup WNS 218.7 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps
  route repair: clock pin u_prefetch/block0_wanted[3]$_SDFFE_PP0P_/CLK at 61.6 ps at TT
  route repair: clk_core port registers at SS from -22.7 to 36.2 ps about the mean of 367.8 ps
  vt repair: 3 drivers over 288 ps, 3 to SLVT, 0 pins over 320 ps left (47 over 288 ps)
  vt repair: 628 cells to SLVT for setup, WNS 12.3 ps, 0 endpoints under 0 ps
  route repair, after: slow setup WNS 12.3 ps, TNS 0.0 ps
  vt repair: 631 instances swapped to another Vt, nothing else changed

The repair session took about 20 minutes at 8 threads (two extractions, the
typical corner loaded), far less than the three hours of a detailed route.

The whole sign-off run on that layout failed LVS on 18 M2 shapes of the
database that were missing from the GDS. KLayout's merge had warned
"Joining path (or parts of it) because of short-edged begin or end
segments" 19 times, at the same places. The repair session had written the
database after its extraction, and OpenRCX orders every wire anew: the net
``net34556`` read ``NEW M2 ( 46740 33435 ) ( 46773 * )`` in the DEF of
placement 8 and ``NEW M2 ( 46773 33165 ) VIA23 ( * 33435 ) VIA23 ( 46740 * )
( 46737 * 0 )`` after the repair. The stage now writes only its list of
swaps, and ``flow/scripts/route_swap.tcl`` applies them to the routed
database as it was.

Sign-off
--------

The whole sign-off run on the layout of 4c2b1e2 (configuration and bench of
83bb00e): setup met in both modes at every corner (+12.3 ps at SS,
``u_verdict/used[1]`` to ``u_verdict/mac_fail``; +163.7 ps at TT; +219.1 ps
at FF); hold -1.5 ps at SS from ``scan_in[8]`` in both modes, +1.9 ps at FF;
slew and capacitance met at every corner, so the electrical check failed
only on its pending row, which is removed; the gate-level bench passed 24 of
24 with the SLVT swaps. DRC and LVS failed on the dropped M2 segments. On the
rebuilt layout of f72505c, whose GDS merge warned of no joined path, LVS
passed 7 of 7 items and DRC 3 of 3 (128 of 640 windows, 47,727 markers in
the 18 rules that stock blocks break too).

The hold miss runs through ``input443`` (BUFx2, LVT), which an RVT version
would slow by a few picoseconds, but the stage can't yet search hold paths
after a swap.

Hold guard (route_repair_8h)
----------------------------

The stage now reads hold once, before its first swap (commit 2c71a51). Cells
on paths with less than 10 ps of hold at any corner stay out of the setup
swaps, and each data cell on a path under 5 ps moves one Vt slower when its
own setup slack is more than 25 ps. A first try read the slack of each path
end through ``get_property`` and stopped the session (signal 11 in
``Properties::getProperty``). A pin's setup slack, read while the hold paths
were still held, left them stale (signal 11 in ``Path::minMax``), so the
paths are now read out before any slack query. The rerun on the routed
database of f72505c, with 4 threads::

  [INFO FLW-0995] vt repair: 639 cells on paths under 10.0 ps of hold kept out of setup swaps, 12 endpoints under 5.0 ps, 16 cells to a slower Vt
  [INFO FLW-0994] vt repair: 628 cells to SLVT for setup, WNS 12.3 ps, 0 endpoints under 0 ps

``signoff run --only slack`` on the swapped database (5_route.odb, 647
swaps) read setup +12.3 ps and hold +4.0 ps, with hold +12.2 ps at SS in
both modes, where the same layout without the guard had read -1.5 ps. The
other checks were not run on it.
