ECO hold step on a probe
========================

The first ECO round's hold step (document "Late kit update ECO", The
repair) had never acted on the design: on placement 9 the slew swaps leave
no hold miss, so the resizer's hold repair, which adds delay cells, was not
called. ``tests/eco/hold_probe.tcl`` runs the first round on the ECO start
of the working build (release 1.1's block, the patched kit) with the hold
uncertainty of both clocks raised from the SDC's 8 ps to 13 ps after the
round has read its SDC, so that paths with less than 5 ps of hold fail. It
runs at 2 threads with the first round's settings (``make -n
build/eco/repair1/eco_repair.odb`` gives them); its database is used by no
stage.

Run on eco/eco_repair.tcl of 9f20bf4
------------------------------------

Before the round: hold -2.9 ps at FF (2 endpoints under 0 ps, the worst
``u_prefetch/g_block0[1].value[87]$_DFF_P_/SI``), +11.6 ps at SS. The hold
guard kept 2,229 cells out of the setup swaps and found no data cell that
could go one Vt slower (``FLW-0995``: 0 cells to a slower Vt). After the
slew swaps the round read 2 hold misses (``FLW-0965``), and the resizer's
hold repair inserted 2 delay cells (BUFx2, RVT) and ended at +0.587 ps. The
round then stopped in ``repair_design`` with ``RSZ-0074`` ("Failed to build
tree from global routes" for ``u_dispatch/g_jobs[1].u_jobs/_1093_``, a net
with only its detailed wire) after 683 s. This is the fault that
release 1.2's first round avoided by not calling the hold repair without a
miss; with a miss the step could not finish.

Run on eco/eco_repair.tcl of 61d8547
------------------------------------

The round now reads the parasitics again (placement estimate, then the
start's extraction) after the hold repair, as it already did after its slew
swaps. The same probe: 2 misses, 2 delay cells (``hold38608``,
``hold38609``, BUFx2 RVT), then ``repair_design`` added its 7 buffers as in
the ECO itself; 9 cells added, 8 to another Vt, 0 resized, 0 moved of
178,487 (``FLW-0974``); 17 nets touched, 6 wires destroyed. Hold after the
round with the raised uncertainty: +0.6 ps at FF, +11.6 ps at SS; setup at
SS -12.4 ps as before the round (the setup swaps come in round 3). 996 s,
peak 8.4 GB.

What this shows and what it doesn't
-----------------------------------

The delay-cell step runs to its end, adds cells into the space of the fill
and leaves every cell of the start in its place. The probe's database was
not routed or signed off, and the probe's misses were mended by delay cells
alone, so no run has yet shown a miss that needs both a slower Vt and a
delay cell.
