Release 1.2 build
=================

``make signoff SIGNOFF_FLAGS=--record JOBS=8`` ran in a fresh clone with an
empty build folder. The block's flow stages ran from efbccf8, whose flow
inputs equal those of release 1.1, and every ECO stage ran at f7cd4a1 (the
ECO route that keeps the tree's rule on the layers without a taper, and the
parasitics read again after the hold repair). The run was stopped by the end
of the working session before the ECO's final timing and whole run, so the
release is not made.

The block
---------

Detailed routing took 1 h 28 min in the router (1 h 35 min for the stage) at
14 threads, peak 45.0 GB, with 49,576, 6,953, 4,608, 125, 2 and 0
violations. ``make gds`` took 6,508 s from global route. The databases of
synthesis, placement, the tree, the route and the final stage are byte for
byte those of placement 9.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - XCHECK PASS (1,995 ``clk_core`` and 497 ``clk_reg`` edges)
   * - scan shift
     - PASS on all 17 chains
   * - ``make check-layout``
     - every item passes except the clock tree: 77.0 ps skew and 415.6 ps
       insertion at SS, 67.1 and 298.3 ps at FF
   * - ``ide_rx`` whole run
     - SIGNOFF PASS, 27 passed (lock, frozen, antenna, rebuilt, levels,
       faults and record not applicable); figures equal to release 1.1's:
       setup +10.2, +144.5, +207.4 ps in func and +736.3, +823.0, +869.8 ps
       in shift (SS, TT, FF), hold +12.4, +6.2, +2.8 ps, power 114.06 mW,
       drop 1.86%, clock slew 40.15 ps

The ECO
-------

The route kept the tree's rule on M4 and above and gave the 51 rule
definitions default spacing on M1, M2 and M3 only, where kept clock wires
are tapered:

::

  FLW 981 tapered layers M1 M2 M3

It ended with 158, 4, 2 and 0 violations, 31 min 9 s in the router, 2,167.5
s for the session, peak 45.7 GB. Twelve of the 13 routed nets have the
shapes of the working build; ``u_dispatch/net27547`` lost its M5 wire and now
turns on M2 to M4. The hold round on the routed database changed nothing
(FF hold +2.1 ps, setup +199.4 ps), and the fourth round swapped 19 cells to
SLVT (SS setup -1.3 to +10.3 ps, hold +18.6 ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-check``
     - ECO CHECK PASS: 13 routed nets (7 new, 6 with changed pins), 0
       clock or rule nets changed, 0 other kept nets laid again, rule
       spacing 0 misses in 8,250 boxes
   * - ``make eco-check-layout``
     - clock tree 80.1 ps skew and 422.9 ps insertion at SS (69.1 and
       303.5 ps at FF), as before the ECO's route change
   * - ECO timing after routing, ECO whole run, release runs of both levels, ``make views``
     - not run (stopped)
