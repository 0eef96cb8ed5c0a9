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

Clock tree
----------

The clock tree stage then ran on placement 6 with the fixed restitch of
commit f087b34 (6 threads, 17 min 47 s)::

  Scan: 93 buffers of the old chains removed
  Scan: no functional pin changed its driver
      final |       8 |     764 |       85 |      3 |    12 |    +0.0% |  -74.517 |    -1499.8 |    -5153.0 |    268 | u_gate_prefetch/u_cell/ENA
  [INFO RSZ-0046] Found 1627 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1411 hold buffers.

The repair after the tree left -74.5 ps on the enable of the prefetch's clock
gate, against -49.6 ps for placement 5b, and the hold repair inserted 1,411
buffers against 288; the cause of either difference was not examined. Global
routing of placement 6 was started and stopped at the end of the session.
The routed database of this session comes from placement 5b, which was built
without the placement repair and with the faulty restitch.
