Route of placement 5b
=====================

Detailed routing of placement 5b's global-route database (flow of commit
5a0afe9 up to global route; the route stage of commits 3c77eab and 8297405).
Placement 5 and 5b are in the record "Placement 5".

Where the memory goes
---------------------

The router runs a pass as clips of 7 x 7 gcells in four checkerboard colours.
It builds every clip of a colour, routes them in batches of at most 1,024 and
keeps each routed clip in memory until its whole batch is written back. At
548 x 342 gcells a colour holds about 955 clips, so one batch is the whole
colour, and each clip of this die holds about 37 MB until then (the growth of
about 1.4 GB for every percent of the first pass that placement 5 showed).
Memory does not depend on the thread count, and the allocator is not the
cause: with jemalloc in place of glibc's allocator the first 10% of the pass
took 14.4 GB against 16.6 GB.

Trial 1: the passes on 3 x 3 clips (commit 3c77eab)
---------------------------------------------------

A 3 x 3 clip holds about 12 MB. With ``detailed_route -single_step_dr`` and
a script of our own, the route stage ran the router's default schedule of
passes but put every pass that rips up all nets on 3 x 3 clips (12 threads)::

  pass 0: 10% 3:50, 50% 22:24, 90% 55:23, done 61:57; memory 31 GB at 10%,
          40 GB at 60%, peak 44.6 GB
  [INFO DRT-0199]   Number of violations = 88089.
  pass 1: 10% after 10:53 with 76,986 violations, memory 45 GB

The first pass left 88,089 violations (27,000 of them end-of-line keep-outs
on M2), many at the edges of the small clips, and the second pass ran at a
third of the first pass's speed: about 100 minutes a pass. It was stopped.
Memory kept growing with the routed wires, so small clips did not keep the
router inside the machine either.

Trial 2: the router's own schedule with swap (commit 8297405)
-------------------------------------------------------------

The route stage runs plain ``detailed_route`` again (ORFS defaults, 14
threads, no antenna repair after routing since the platform has no diode
cell) on a machine with 48 GB of swap beside its 47 GB of memory. The
finished clips that wait for the end of their batch are paged out; the only
slow step is the write-back of each colour, which is single-threaded and
pages them in again (about two minutes a colour)::

  pass 0: 30% 3:56, 50% 7:15, 90% 18:07, done 21:45; resident 47.9 GB,
          6.6 GB in swap at 90%
  [INFO DRT-0199]   Number of violations = 51307.
  pass 1: 10% after 2:59, 15 GB in swap

The whole stage took 1 h 36 min, pin access and track assignment included.
Violations after each pass and the time of the pass::

  pass 0  51,307  21:45      pass 5 (guides)    2  0:17
  pass 1   7,605  32:22      pass 6 (guides)    1  0:17
  pass 2   5,649  21:06      pass 7 (guides)    1  0:22
  pass 3     149  10:02      pass 8 (stubborn)  0  1:21
  pass 4       6   1:54
  [INFO DRT-0198] Complete detail routing.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  Elapsed time: 1:35:38[h:]min:sec. CPU time: user 63799.29 sys 2568.35 (1156%). Peak memory: 48884828KB.

The router's own peak was 47.7 GB; at most about 30 GB lay in swap, during
the second pass. Wire length is 1,220,723 um with 1,892,807 vias. Filler
placement then added 230,853 filler and decap cells.

What this decided
-----------------

The route stage runs the router's own schedule and needs swap on this
machine; the step script of trial 1 is removed. Small clips trade memory for
time badly here: the router's memory also grows with the routed wires, and a
3 x 3 clip leaves many more violations at its edges. Fewer V1 cuts between the
M1 and M2 rails (a wider cut pitch in the grid) would cut the router's memory
by about 40% in a later run; the grid of this run is unchanged.

Timing of the routed database
-----------------------------

Read with ``scripts/timing_report.tcl`` on ``5_route.odb`` with extracted
parasitics (the platform's extraction rules, ``IDE_RX_PARASITICS=extract``),
propagated clocks and the functional SDC::

  corner slow: setup WNS 98.1 ps, TNS 0.0 ps, hold WNS -79.2 ps, hold TNS -1104.2 ps
  corner fast: setup WNS 333.1 ps, TNS 0.0 ps, hold WNS -54.1 ps, hold TNS -5417.8 ps
  failing hold endpoints by unit (count, worst ps), fast corner:
         1    -54.1  u_prefetch -> u_aes_pipe_1
       280    -37.0  u_prefetch -> u_dispatch
         2    -31.6  scan_in -> u_regs
         1    -31.3  scan_in -> u_release
        80    -25.1  u_prefetch -> u_verdict
         4    -21.3  scan_in -> u_aes_pipe_0
        34    -13.5  link_data -> u_steer
        30    -13.4  scan_en -> u_aes_pipe_1
        25    -13.1  u_prefetch -> u_prefetch
        (516 endpoints in all)

Setup is met at both corners, with 98 ps to spare at SS, about 130 ps
better than the estimate with placement parasitics after global route (-30.7
ps); the paths that account for the difference were not compared. Hold
fails: 400 of the 516 failing endpoints
are paths out of the prefetch, whose gated leaves the tree clocks about 100 ps
ahead of their neighbours (record "Placement 5"). Hold also fails at the slow
corner (-79.2 ps), where that skew is larger. The routed database needs a hold
repair by ECO on the routed layout; it is not done in this run.

The project's final layout check (``scripts/check_layout.tcl`` on
``6_final.odb``, wires estimated from the global route) passed every item but
the clock tree: clk_core reaches its 21,192 registers between 447.6 and 564.3
ps at SS and its SRAMs at up to 574.8 ps, a skew of 127.1 ps and an insertion
of 574.8 ps against our targets of 60 and 400 ps (103.4 and 387.1 ps at FF).
The scan shift simulation passed on all 17 chains of the final netlist
(16 x about 1,320 flops on clk_core, 76 on clk_reg).

The flow's own drop analysis at the final stage (its default activity, 651
mW at SS, fed from the block pins) read a worst drop of 181 mV on VDD, 28.8%
of 0.63 V, in the middle of the logic (``route_5b_ir.png``); sign-off's own
figure needs the workload's power, which could not be measured on this
database (record "Sign-off of placement 5b").

Pictures: ``route_5b.png`` (routed layout) and ``route_5b_ir.png`` (drop map),
both written by the flow's final stage (its save_images step) and scaled with
ImageMagick (``convert -resize 900x``, ``700x``).
