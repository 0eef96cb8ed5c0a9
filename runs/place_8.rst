Placement 8: the second freeze
==============================

Placement 8 is the flow of commit 1a69229 on the RTL of the second freeze
(97e62b5, with the two descriptor rings and the registered slot choice of the
prefetch), run with ``make place`` and then ``make grt`` at 4 threads while
placement 7 was being routed.

The floorplan keeps the fixed outline, and the netlist fills 48.99% of the
core. The placer's lower bound rose from 0.46 to 0.47, so its target density
was 0.5065. The logic spreads as in placement 7 (cell area per fifth of the
core, west to east, 5,007, 4,525, 4,711, 4,596 and 4,768 um2). After the
setup repair on the legal placement::

  place_repair: slow setup WNS -2.0 ps, TNS -2.3 ps
  place_repair: fast setup WNS 211.5 ps, TNS 0.0 ps

Placement 6 ended this step at -3.9 ps and placement 7 at -4.3 ps, so the
rings cost no setup at placement, and the slot path of placements 5 to 7 is
no longer the worst. The tree stage had measured the port registers from
-24.8 to +43.8 ps about the mean of 392.1 ps in its first round when the
session ended, so the tree, global route and everything after them have not
been read.
