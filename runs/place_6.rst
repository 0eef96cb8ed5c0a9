Placement 6: setup repair on the legal placement
================================================

Commit 35a6bd3 (flow), on the frozen RTL of commit fbf483e, 3 threads.

Why
---

Placement 5 ended detailed placement 58.6 ps short at SS (TNS -4.2 ns),
against the trial bound of -50 ps, on the dispatch's issue choice
(``u_dispatch/u_issue/chosen_tag``). The stock flow runs no setup repair
between global placement and the clock tree; only repair_design runs after
global placement. The resizer's own report at the start of the repair named
175 failing endpoints.

Change
------

``flow/scripts/place_repair.tcl`` runs as POST_DETAIL_PLACE_TCL: the
resizer's setup repair on the legal placement (placement parasitics, both
corners loaded), then detailed placement again, the supply connection and a
slack summary. Nothing else in the flow changed; synthesis, the floorplan and
global placement gave the same databases as placement 5 (the placed
database's hash equals that of the same repair run by hand on placement 5).

Result
------

The repair resized 40 cells (5 upsized, 35 to a faster threshold voltage),
swapped pins on one and added no buffer, in 93 s; the hook took 131 s in all.
Read with ``scripts/timing_report.tcl`` on the placed database (placement
parasitics, ideal clocks)::

  corner slow: setup WNS -3.9 ps, TNS -24.5 ps, hold WNS 13.2 ps
  corner fast: setup WNS 219.8 ps, hold WNS 2.4 ps
  failing setup endpoints by unit (count, worst ps):
         3     -3.9  u_dispatch -> u_dispatch
         6     -3.7  u_verdict -> u_buffer
         3     -1.3  u_dispatch -> u_verdict
         2     -0.3  u_steer -> u_prefetch
         1     -0.3  u_dispatch -> u_prefetch

The worst path is inside a dispatch job unit
(``u_dispatch/g_jobs[1].u_jobs/_2148_`` to ``count[0]``). The placed
database meets the trial bound of -50 ps with 46 ps to spare. Runtimes at 3
threads: floorplan 2 min, global placement 15 min, resizing 2 min, detailed
placement with the repair 4.5 min.

Placement 6 has not gone through the clock tree yet: the routed database of
this session comes from placement 5b, which was built without this step.
