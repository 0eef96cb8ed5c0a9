Flow of main's RTL, fourth run
==============================

The working build of the third run (run record "Flow of main's RTL with the
ranked refills") was lost with its machine, so ``make gds`` ran again from
an empty build folder on a new machine, at d29652e (RTL of ec66dea with the
five declarations moved, flow inputs unchanged), at 8 threads and 14 in
detailed routing, from 14:27.

Swap on compressed memory
-------------------------

Detailed routing of placements 5 and 6 needed about 80 GB, so the route
stage has run with swap files beside the 47 GB of memory, and its passes
were slow while clips were paged out and back (3 h 44 min in the router on
the third run, against 1 h 14 min on placement 9 with little swap). This
run pages to a compressed block device in memory first, with the swap files
behind it at a lower priority::

  echo lz4 > /sys/block/zram0/comp_algorithm
  echo 40G > /sys/block/zram0/disksize
  mkswap /dev/zram0 && swapon -p 100 /dev/zram0
  swapon -p 10 /var/cache/swap   # and /var/cache/swap2, 24 GB each

Stages up to the tree
---------------------

Synthesis, the floorplan, placement and the tree stage gave the third run's
figures again: setup -6.6 ps at SS after detailed placement (TNS -71.3 ps),
309 registers moved to 136 leaf twins, and after the tree's repair +0.023
ps of setup with 1,115 hold buffers (hold +10.0 ps on the flow's reading).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 11.1
   * - floorplan
     - 2.0 (with macro placement, taps and grid about 5)
   * - global placement
     - 24.5
   * - detailed placement and its repair
     - 23.2
   * - tree stage
     - 46.0

Global route
------------

Global routing and its repair gave the third run's figures once more: no
overflow (M2 62.42%, M3 51.71%, total 35.01%, 1,844,077 um), 169 buffers
from the design repair, setup from -133.8 ps to +0.040 ps with 2,176
resized cells and 117 buffers, and hold from -139.1 ps (the scan input of a
prefetch block flop) to +10.022 ps with 926 hold buffers. The third run's
record quoted -128.1 ps as the hold repair's start, which is its reading
after 130 iterations::

  0   | ... | -139.119 | -5048.696 | u_prefetch/g_block0[9].value[73]$_DFF_P_/SI
  130 | ... | -128.108 | -2237.177 | u_prefetch/g_block0[9].value[43]$_DFF_P_/SI

The stage took 85 minutes, 52 of them in the timing repair.

Port registers and the scan chain heads
---------------------------------------

The tree stage balances the registers on port paths to 30 ps about the
mean clock arrival, and on the third run it ended at +51.1 ps, after which
routing took them to +93.3 ps against sign-off's 50. Its rounds made the
latest register later each time::

  CTS: round 1, clk_core port registers at SS from -19.1 to 44.0 ps about the mean of 346.7 ps
  CTS: round 2, clk_core port registers at SS from -19.2 to 46.2 ps about the mean of 346.8 ps
  CTS: round 3, clk_core port registers at SS from -19.3 to 51.1 ps about the mean of 346.8 ps

A probe on this run's ``4_cts.odb`` (placement estimate, clock wires as M5)
put 960 of the 963 port registers between -20 and +30 ps. The three later
ones, at +46.7 to +56.2 ps, are flops of prefetch blocks
(``u_prefetch/g_block0[5].value[32]`` and two more) that take ``scan_in``
on SI, each already on its own leaf twin from the rounds above, whose input
is the block's gated branch at 386 to 395 ps. So they are scan chain heads.
The restitch after the tree ran each chain from its latest leaf to its
earliest, for hold, which put every head on the latest leaf of its band,
often a prefetch block behind its own gate. A twin fed from the same
branch can't be earlier than the branch.

5c16b15 starts each chain at a flop of the band's leaf nearest the clock's
mean arrival, and leaves only its hop into the latest leaf to the hold
repair. The tree stage alone, run again from this run's placement in a
scratch folder with that commit's hooks, read::

  CTS: round 1, clk_core port registers at SS from -19.1 to 20.5 ps about the mean of 346.7 ps
  CTS: 0 delay buffers on early and 0 own leaf buffers on late port registers

Its repair then ended at +0.078 ps of setup with 1,112 hold buffers
(1,115 with the old order), so the new hops cost no hold buffers on the
flow's reading. That stage took 41 minutes at 4 threads beside the main
run.

For a routed database of the old order, ``make close`` now gives a chain
whose head is more than 35 ps after the mean a new head
(``eco/chain_heads.tcl``): the flop among its first 400 that is clocked
nearest the mean leaves its place and takes ``scan_in``, and the SI pins of
the old head, the new head and the flop after it trade nets, so every hop
keeps its hold buffers. ``tests/eco/chain_heads_probe.tcl`` ran the step on
this run's old ``4_cts.odb`` (placement estimate, clock wires as M5)::

  eco: scan_in[4] head u_prefetch/g_block0\[5\].value\[32\]$_DFF_P_ at 56.2 ps after the mean, new head u_prefetch/g_block0\[13\].value\[43\]$_DFF_P_ at -0.1 ps
  eco: scan_in[6] head u_prefetch/g_block0\[5\].value\[49\]$_DFF_P_ at 51.8 ps after the mean, new head u_dispatch/g_jobs\[0\].u_jobs/job_offset\[2\]\[0\]$_DFFE_PP_ at 0.1 ps
  eco: scan_in[8] head u_prefetch/g_block1\[4\].value\[49\]$_DFF_P_ at 46.7 ps after the mean, new head u_aes_pipe_0/slot_key\[1\]\[102\]$_DFF_P_ at -0.7 ps
  chain heads probe: 3 chains with a new head, 0 chains whose flops changed

With ``IDE_RX_PROBE_BREAK=1``, which takes the SI of chain 4's new head off
its net after the step, the probe stopped with "1 chains lost or gained
flops". The step has not run inside ``make close``, whose route has not
run on this RTL either.

Detailed routing, stopped in its first pass
-------------------------------------------

Detailed routing of this run's global route started at 17:49 at 14
threads. Its first pass went about twice as fast as the third run's, and
no page went to swap up to 70% of it::

  Completing 10% ...  elapsed time = 00:02:35, memory = 15203.57 (MB)
  Completing 20% ...  elapsed time = 00:04:34, memory = 24037.57 (MB)
  Completing 50% with 10044 violations.  elapsed time = 00:15:01, memory = 32526.79 (MB)
  Completing 70% with 20132 violations.  elapsed time = 00:25:44, memory = 34890.64 (MB)

So the gain can't be put down to the compressed swap. The third run's
first pass took 54.5 minutes on another machine, where swap files were in
use. We stopped the route at 18:27, 38 minutes in, because the tree stage
with the new chain heads (above) had finished and its layout is the one to
route. Global routing of that tree stage then started in the same build
folder, from ``make gds`` on main's checkout.

Global route of the new tree
----------------------------

Global routing of the tree stage with the new chain heads ended with no
overflow (total 34.94%, 1,840,196 um). Its repair took 59 minutes, against
85, and needed far fewer hold buffers, since the worst scan hop into a
prefetch block now starts at -28.5 ps instead of -139.1 ps:

.. list-table::
   :header-rows: 1

   * - Global route repair
     - Old chain order
     - New chain heads
   * - setup at SS before, after (ps)
     - -133.8, +0.040
     - -83.4, -0.011 (one endpoint, TNS 0.0)
   * - hold before, after (ps)
     - -139.1, +10.022
     - -28.5, +10.000
   * - buffers from the design repair, resized cells, setup buffers
     - 169, 2,176, 117
     - 175, 1,945, 103
   * - hold buffers
     - 926
     - 356
   * - stage minutes
     - 85
     - 59

Detailed routing of it started at 19:27 at 14 threads, at the old tree's
pace and again without swap (40% of the first pass after 12:44, 28.7 GB,
10,196 violations). We stopped it at 19:51 to end the working session, so
the run has no routed database. ``5_1_grt.odb`` of the new tree stays in
the build folder.
