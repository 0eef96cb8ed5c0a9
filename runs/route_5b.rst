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
