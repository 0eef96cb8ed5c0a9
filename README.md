# ide_rx: PCIe link IDE receive engine

`ide_rx` terminates PCIe link IDE on one x1 downstream port of a 128-lane Gen5
storage switch, which holds 64 copies. It decrypts every TLP from the data link
layer with AES-256 in counter mode, checks its 96-bit MAC with GHASH, holds the
plaintext in eight 256x64 SRAMs until the MAC has passed, and forwards it on a
256-bit valid/ready fabric port, or drops it and raises an interrupt. The block
is SystemVerilog, built flat on ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and
our own Tcl hooks.

![Placement 9 after detailed routing, cells by unit](runs/block_units.png)

*Placement 9 after detailed routing, drawn by `make image` from the block's
`6_final.odb` (1,000 px wide, gaps up to 2.5 um inside a unit closed; fill,
taps, wires, supply pins and the grid hidden). The M7 close-up in the key is
a 2 um window of the real tracks.*

The SRAMs sit in four facing pairs along the north edge, the link port is on
the south edge and the register port, clocks and scan on the east edge.

## Status

**Main's RTL has no finished layout, and neither level of it is signed off.** The
last signed-off layout is release 1.1 (de38825), whose RTL is older than
every mend below. Since then the RTL has these mends. Each of the first six
has a bench case that failed before it and passes after it, and the last
two reduce misses that remain:

- a stale group block 0 result that could decrypt a member with an earlier
  invocation's keystream (Interface, Cryptography);
- short TLPs at line rate over the 13-cycle release latency, with four
  prefetch entries per key slot (Interface, Release latency);
- the arrival order after more than 63 TLPs pass a waiting non-posted TLP
  (Interface, Order);
- an assertion on malformed TLPs longer than their Length (Interface,
  Failures);
- a register read torn by a core reset (Interface, Clocks and resets; `make
  resetcheck`);
- a lazy block 0 refill that reached its slot's head entry unissued and was
  never issued, so that after a key load a lone TLP on an idle link left 27
  cycles after its MAC beat; lazy refills now take the head entry last, and
  a lazy request whose entry was taken is dropped (bench test
  `latency_idle_load`: 63 of 64 such writes over 13 cycles before, none
  after, worst 8);
- refills ranked by urgency, so that the slots with traffic go ahead of a
  freshly loaded slot's hash keys and fill, which took packed reads across
  a key load from 26 TLPs over 13 cycles (worst 31) to 4 (worst 14) over
  seeds 1 to 8 of `latency_key_load`;
- a block 1 that is still in AES when a group's first member is taken was
  dropped and asked for again; the member now claims it, and a group opener
  that the steering sees a beat early has its block 1 sent to AES at once,
  which took a second member after single writes from 25 to 21 cycles and
  among long writes from 33 to 19 on seed 1 (`latency_group_pairs`,
  `latency_long_writes`).

Three latency faults have no full mend and stand in `signoff/pending`, each
judged by `make latency-misses` (in CI) through its row: reads with one-DW
writes across a key load (up to 41 cycles, `latency_key_load`), short
single writes among long writes (up to 38, `latency_long_writes`), and a
group's second member after single writes (21) or among long writes (30,
`release_latency_group_members`), each over seeds 1 to 8 at ec66dea.

The flow allows NAND2xp5, NOR2xp33, AOI21xp5 and OAI21xp5 in synthesis,
so that main's RTL fills 48.84% of the fixed core at the floorplan (the
floorplan check on the placement of the third flow run, ec66dea), inside
the specification's 48% +/- 1. The tree stage moves far registers to twins
of their leaf buffer and places each SRAM's clock buffer at its pin, the
placement repair works to a 30% slew margin, and the repairs up to global
route hold the SRAM inputs to 15 ps more hold.

The third flow run of main's RTL (run record "Flow of main's RTL with the
ranked refills") was routed with no violation after seven passes (3 h 44
min in the router, peak 47.7 GB), and its repair after routing met setup
at SS with 2,129 cells to SLVT, but left 65 pins over the 320 ps slew limit
and the port registers up to +93.3 ps about the mean arrival, against 50.
That run was stopped during the repair, and its build folder was lost with
its machine. The fourth run (run record "Flow of main's RTL, fourth run")
started from an empty folder on a new machine at d29652e and gave the same
placement, tree and global route figures. It found the cause of the late
port registers: they are scan chain heads, which the restitch after the
tree put on the latest leaf of each band, often a prefetch block behind its
own clock gate. Since 5c16b15 each chain starts near the mean arrival, and
the tree stage, run again on the same placement, put the port registers
from -19.1 to +20.5 ps about the mean (was +51.1 ps) with 1,112 hold
buffers (1,115 before). The first routing pass on the old tree was stopped
after 38 minutes for the new tree, whose global route had no overflow and
whose repair there ended at -0.011 ps of setup at SS (one endpoint, TNS
0.0) and +10.0 ps of hold with 356 hold buffers (926 on the old tree) in 59
minutes. Its detailed routing was in its first pass when this working
session ended. So main's RTL has no routed database now, no GDS,
and no sign-off run of either level; the late kit update ECO was not run on
it. For a routed database of the old tree, `make close` now gives late
chain heads a new head (`eco/chain_heads.tcl`; on the old tree stage's
database its probe moved the three late heads to within 0.7 ps of the mean
and kept every chain whole) and routes again the kept nets whose M1 or M2
wires lie over a changed cell (25a1f2a); `make close` itself has not run on
main's RTL. The slew
misses of the third run's route were not read again, since no route
finished; `scripts/slew_probe.tcl` lists such nets with their estimate and
wires by layer, for the next route.

The last routed layout is that of the RTL at 8838b23 (run record "Flow of
the mended RTL, first run"), which gave **SIGNOFF FAIL** on clock pin slew
at TT, slew at FF and hold at FF. `make close` runs the late kit update's
ECO steps on the stock kit as a closure after routing, but its trial route
did not converge (run record "Closure trial on the mended RTL"), so it is
not in the sign-off chain. Every layout, ECO and sign-off figure in the
table below still comes from release 1.1's layout of the earlier RTL
(placement 9).

**Release 1.2 is not made yet.** Its ECO changes (run records "ECO route
that keeps the clock wires" and "Release 1.2 build") keep every clock wire
as it was and the tree's rule on M4 and above, add a hold guard and a hold
round, run our clock tree check at both levels, and draw the picture above.
In a clean clone of the release 1.1 block with these ECO scripts (f7cd4a1),
`make signoff` gave SIGNOFF PASS for `ide_rx` (27 checks) and ECO CHECK PASS
(0 clock or rule nets changed, 0 rule-spacing misses) before it was stopped.
The ECO's whole run in that clone, the release runs and the views were not
run; the working build's ECO whole run on 4309c4d gave SIGNOFF PASS (30
checks) with the figures of release 1.1's ECO in the table.

**Release 1.1 is commit de38825.** `make signoff SIGNOFF_FLAGS=--record`
ran on a fresh clone with an empty build folder (run record "Release 1.1
build"). The block's flow stages have the same inputs as in release 1.0
(72129a7) and rebuilt placement 9; the ECO of the late kit update now adds
buffers and routes them, with a fourth round of Vt swaps on the routed
database.

- `ide_rx` is signed off: the whole run gives **SIGNOFF PASS** (27 checks
  passed; lock not applicable in that clone, since the locked limits are
  not beside it), and the release run (`signoff run signoff/ide_rx.toml
  --release`) gives **SIGNOFF PASS** (28 checks passed, the record
  included). Its databases are byte for byte those of placement 9 and
  release 1.0.
- `ide_rx_eco` is signed off: the whole run in `make signoff` gives
  **SIGNOFF PASS** (29 checks passed, lock not applicable there), with
  **ECO CHECK PASS**, and the release run (`signoff run
  signoff/ide_rx_eco.toml --release`) gives **SIGNOFF PASS** (30 checks
  passed, lock and record included) on the working build's ECO, whose
  databases are byte for byte those of the release build.
- One target of the specification that the sign-off command does not judge
  is missed at both levels: the clock tree's skew and insertion, which our
  own layout check measures (below). `make signoff` therefore exits with a
  failure (status 2), from that check alone.

The figures below come from that build, except where a run record is
named. Later commits change documents only.

| Target | Limit | ide_rx (release 1.1, placement 9) | ide_rx_eco (release 1.1, ECO with buffers on placement 9) |
| --- | --- | --- | --- |
| Link rate with 256-byte TLPs | at least 125 beats per 1,000 cycles | 125 (bench `workload`) | RTL unchanged |
| Release latency, MAC beat to first fabric beat | at most 13 cycles | 12 (bench `latency`, spaced TLPs only); on main's RTL (ec66dea): 12 in the latency run (seed 1) for spaced TLPs, the line-rate mixes and two-member groups at line rate, and 8 for a lone TLP on an idle link after a key load (`latency_idle_load`); missed (pending, seeds 1 to 8) across a key load (`latency_key_load`: up to 14 for packed reads, 41 with one-DW writes), for short writes among long writes (38), and for a group's second member after single writes (21) or among long writes (30) | RTL unchanged |
| Core clock, setup at SS with OCV | 1.0 GHz, both modes | met: +10.2 ps at SS in mode func (`u_release/g_ring[1].u_ring/cursor[0]` to `cursor_plain`), +144.5 ps at TT, +207.4 ps at FF; shift +736.3 ps at SS (sign-off, whole run) | before the ECO -12.4 ps at SS with the new capacitance (ECO scripts); after, sign-off: +10.3 ps at SS, +134.9 ps at TT, +198.9 ps at FF in mode func, +725.2 ps at SS in shift |
| Hold, both modes | met at SS, TT and FF | met: +12.4 ps at SS, +6.2 ps at TT, +2.8 ps at FF in both modes (sign-off, whole run) | before the ECO +16.5 ps at SS, +2.1 ps at FF (func), +4.5 ps at FF (shift) (ECO scripts); after, sign-off: +18.6 ps at SS, +10.4 ps at TT, +2.1 ps at FF in both modes |
| Max slew and capacitance | 320 ps (the library's default maximum transition) | met at every corner (sign-off electrical) | before the ECO 3 pins at FF up to 320.64 ps (ECO scripts); after, met at every corner (sign-off electrical): worst 287.5 ps at SS, 284.7 ps at TT, 298.7 ps at FF |
| Clock pin slew at TT, port registers about the mean arrival | 60 ps, within 50 ps | met (sign-off clocks); worst clock pin 41.1 ps at TT, port registers -23.7 to +38.3 ps at SS (repair stage's reading) | met (sign-off clocks, worst clock pin 41.5 ps at TT); no clock cell changed |
| Clock tree, skew and insertion at SS | 60 ps, 400 ps (specification, Clocks) | missed: 77.0 ps and 415.6 ps on the final stage's extraction (`make check-layout` since release 1.2's scripts; 98.6 and 458.0 ps by the global-route estimate that release 1.1 quoted); 77.2 and 440.4 ps at the tree stage | missed: 80.1 ps and 422.9 ps with the patched kit (`make eco-check-layout`, working build of release 1.2's scripts), equal to the start's with the new capacitance; no clock cell changed and, with release 1.2's route, no clock wire |
| Function of the final netlist | bench passes, equal to synthesis and RTL | gate-level bench, equivalence and RTL comparison pass (sign-off) | gate-level bench, equivalence with the block's synthesis and RTL comparison pass (sign-off) |
| Outline | die at most 61,000 um2, 1.6:1 | die 312.384 x 195.210 um (60,980.5 um2), core 310.176 x 193.050 um; cells and macros 50.45% of the core after routing (`scripts/check_layout.tcl`, without taps, fill and decaps), 49.1% at placement (the placer's lower bound); main's RTL fills 48.84% at the floorplan with the four `xp` cells allowed (floorplan check on the flow run of ec66dea), against 48% +/- 1 | frozen with the block |
| SLVT cells | at most 35% | 2,920 of 178,479 (1.64%, `scripts/check_layout.tcl`) | 1,380 cells of the start to SLVT and one added buffer in SLVT, 4,301 of 178,486 (2.4%) added to the block's count (our layout check was not run on the ECO) |
| Size | ceiling 310,000 cells | 177,655 synthesised cells (sign-off size check passes) | 7 buffers added |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 in control logic (85%); survivors 8, 21, 96, 100, 109; on main's RTL (d24ed77, `make ci-function`) 28 of 30 (93.3%) and 18 of 20 (90%), survivors 9, 21, 98, 101 | RTL unchanged |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.31% of branches; on main's RTL (d24ed77) 99.26% and 99.28% | RTL unchanged |
| DRC, LVS | no error beyond a stock block's | DRC passes (128 of 640 windows, 52,831 markers in the 17 rules that stock blocks break), LVS passes | DRC passes (52,831 markers in the 17 rules), LVS passes |
| Static IR drop | at most 3% per rail | VDD 1.83%, VSS 1.86% (sign-off) | VDD 1.83%, VSS 1.87% (sign-off) |
| Banned instances, changed share | 0, at most 12% | | 0 banned; 1,387 of 178,601 changed (0.78%: 1,380 with another Vt, 7 added), 0 cells of the start moved, macros, 661 pins and both grids unchanged (`scripts/check_eco.tcl`, ECO CHECK PASS in release 1.1; with release 1.2's check the same figures, 0 clock or rule nets with other wires, and ECO CHECK PASS with 0 rule-spacing misses in the release 1.2 build, where release 1.1's route had one new wire 24 nm from a ruled clock segment) |

Own checks in the release build: `make xcheck` passes, the scan shift
simulation passes on all 17 chains, and `scripts/check_layout.tcl` passes
every item except the clock tree (outline, utilisation, SLVT share, routing
layers, M1 use, M7 blockages and tracks). Detailed routing of the block
took 86 minutes in the router (91 for the stage) at 14 threads with a peak of 47.1 GB. CI took 19 minutes 53
seconds on a fresh clone of 166704b, 21 minutes 30 seconds on 9fb89c4
while two sign-off runs shared the machine, and 23 minutes 16 seconds on
ba99433 beside a sign-off release run. On main, the CI script passed on a
clean clone of a6b7a4c with an empty HOME in 42 minutes 35 seconds, beside
the flow's global route (model test, four-state and reset checks, latency
misses as OPEN, `make formal`, the function checks with mutants 28 of 30
and 18 of 20 as before, the floorplan and supply checks and the early
sign-off run).

The ECO of the late kit update (document "Late kit update ECO"; run records "ECO on placement
9 with buffers" and "Release 1.1 build") finds no banned master in the
layout. Its first round swaps 8 slew drivers to SLVT and lets
`repair_design` add 7 buffers (the slew net of 46 loads among their nets)
inside an incremental global route, with every cell of the start locked in
its place; the second and third rounds swap Vt for slew and setup (1,354
cells to SLVT). The incremental detailed route lays the 13 changed nets
again, with the clock tree's non-default rule lifted from the nets that
keep their wires and restored after (21 minutes in the router, 26 for the step at 14 threads, peak 43.4 GB).
The routed ECO then read -1.2 ps of setup at SS through one of the added
buffers, so a fourth round extracts the routed database and swaps 19 more
cells to SLVT, keeping every wire. No cell was resized; the release 1.0
ECO, which swapped Vt only, left three pins at FF 0.32 ps over the slew
limit.

Closed: specification, interface, design review, protocol models with the
non-posted bypass, and the Python reference model; full RTL at size and its
third freeze (8f23440); the top-level testbench with mutants and coverage in CI;
constraints for both modes; the flow from synthesis to GDS with the fixed
outline, SRAM pairs, pins, the power grid to M9 with sparse rail vias, the
M7 reservation, scan chains restitched after the tree, port registers
balanced at the tree stage, the repair after routing by Vt swaps with its
hold guard, and our own checks; the cell list that allows four `xp` cells and brings
the core into the utilisation band; `make signoff` from a clean checkout, and every
sign-off check of `ide_rx` in its whole and release runs; the kit update by
script with its check; the ECO stages and their target check; the hand-off
views of both levels with the abstract's M7 check (`make views`, built in
the release build); release 1.0 (72129a7); the ECO with added buffers,
its incremental route and its fourth round on the routed database, and
`ide_rx_eco` signed off in release 1.1 (de38825); on main, the ECO route
that keeps every clock wire and its check, the ECO's hold guard and hold
round with the hold report by mode and corner, our clock tree check at both
levels on extraction, and the picture by unit (working build, run record
"ECO route that keeps the clock wires"); on main's RTL, the lazy refill of a
slot's head entry after a key load (bench test `latency_idle_load`, in
`make latency-misses`); the hash key proof, decided by induction with its
lemmas, and `make formal` in CI; the wording findings of the last three
design reviews and the renewed group probe table; scan chains that start
near the mean clock arrival (tree stage only, not routed).

Open (each stands in `signoff/pending` or below):

- The clock tree misses 60 ps of skew and 400 ps of insertion: 77.0 ps and
  415.6 ps on placement 9's extraction (98.6 and 458.0 ps by the
  global-route estimate that the check read until release 1.2's scripts),
  and 80.1 and 422.9 ps on the ECO with the patched kit. The best routed
  tree was placement 7's, 60.1 and 418.3 ps by the estimate. The tree builder pads every branch to its slowest, the
  prefetch entries behind two clock gates, and leaves of the AES pipeline and
  buffer-row branches stand 60 to 90 um from their parents. Four attempts
  are on record (run records "Clock tree study on placement 6",
  "Placement 7", "Placement 8", "Clock tree leaves on placement 8"); moving
  late leaves onto upper nets made it worse. This is our own check, which
  the sign-off command does not make.
- The ECO's route keeps the tree's rule on M4 and above and gives kept
  rule nets default spacing on M1 to M3, where the router's taper records
  of their wires would otherwise be judged at double spacing (run record
  "ECO route that keeps the clock wires"). On those layers new wires are
  held to the rule only by `make eco-check`, which found 0 misses in 8,250
  ruled boxes in the release 1.2 build (run record "Release 1.2 build").
  The route's first iteration costs about as much as a route from empty
  (31 minutes in the router and 45.7 GB at 14 threads).
- Release 1.2's `make signoff` on a clean checkout stopped after the ECO
  check (block whole run SIGNOFF PASS, ECO CHECK PASS); the ECO's whole run,
  the release runs of both levels and `make views` were not run. The RTL
  has changed since, so the next release needs a new layout (above).
- The ECO's delay-cell step (first round) has not been exercised, and the
  hold guard of rounds 3 and 4, which load SS only, rests on earlier rounds'
  FF lists. After the ECO, hold at FF is +2.1 ps as before, and 214
  endpoints at FF lost more than 1 ps (lowest +9.4 ps). 17 pins of one net
  stay over the 288 ps slew aim at FF (up to 298.7 ps, under the 320 ps
  limit).
- Region guides for the AES pipelines failed detailed placement twice, so
  the flow places by density alone (run record "Placement 7").
- Neither level of main's RTL is signed off, and it has no routed
  database (Status above). The flow from an empty folder takes about 3 h
  20 min to global route, and detailed routing took 3 h 44 min on the third
  run, so the flow, the ECO and the sign-off runs of both levels don't fit
  in one working session from an empty folder; a session that keeps its
  build folder can go on from the last stage written. The slew misses of
  the third run's route (65 pins over 320 ps after the Vt swaps) have no
  mend yet, and hold at FF read -0.5 ps there before the swaps.
- A group's second member misses 13 cycles: after runs of one-DW posted
  writes at line rate it leaves up to 21 cycles after the closing MAC beat,
  and among long writes up to 30 (bench tests `latency_group_pairs` and
  `latency_long_writes`, seeds 1 to 8 at ec66dea). A first member with one
  payload block now claims a block 1 that is still in AES, and the steering
  flags a group opener a beat early so that its block 1 goes to AES at once,
  which took the worst from 25 and 33 cycles. The block still reaches the
  fabric port 31 cycles after the opener's prefix beat, and keeping block 1
  ready for every short posted write would need about 131% of the AES rate
  (Specification, Latency). The Interface gives 13 cycles for second members
  only in its two cases and no bound otherwise, and the latency run still
  holds them to 34 cycles (pending row `release_latency_group_members`).
- Single short writes among long writes leave up to 38 cycles after their
  MAC beat (`latency_long_writes`, 16 of about 14,600 over 13 on seeds 1 to
  8, none on seed 1), where a lazy block 0 refill waits behind the long
  write's payload blocks (pending row `latency_long_writes`).
- Across a load of another, idle key slot, 7 DW reads with a one-DW
  configuration write as every fifth TLP leave up to 41 cycles after their
  MAC beat (`latency_key_load`, 57 over 13 on seeds 1 to 8) and reads alone
  up to 14 (4 over, seed 6). The stream keeps the AES about 97% busy, so the
  load's hash keys and fill can only take the place of lazy block 0 refills
  (pending row `latency_key_load`). `make latency-misses` (in CI) runs
  `key_load`, `latency_key_load`, `latency_long_writes` and
  `latency_group_pairs` apart from the bench runs of the design, so that
  coverage and mutants can use the others, and reads each miss as open only
  through its pending row.
- Design review findings still open. Their wording and figure faults are
  mended in the Interface and the Specification, checked against the RTL of
  d29652e, and the group probe's table is renewed from seeds 1 to 32 (design
  review, the last three sections). Open are those that need a design change
  or a derivation: a freshly loaded slot needs about 245 cycles, not 200,
  before its TLPs meet 13 cycles at the heaviest traffic; a non-lazy block 0
  refill can be issued after its entry was taken by a TLP without payload; a
  block 1 refill issued in the cycle of its entry's take is wasted; an
  opener's refill waits for its own pipeline with the other free and is not
  counted in `blocks_waiting`; and the 100-cycle pause before a group is
  not derived. A lazy refill that waits at a busy pipeline was read in the
  RTL and found to hold no shared place, which no proof covers.
- A key write also waits while the link pauses inside a TLP of any slot, so
  a long pause can make it refused. A non-posted descriptor index is reused
  after 16 allocations, which only the simulation generation check guards.
  Rows written across a change of ring can meet one bank twice in a row,
  which only an assertion covers.
- Surviving mutants on main's RTL (d24ed77, `make ci-function`): 9 and 21
  over all, 98 and 101 in control logic (specification, Verification).
  Mutant 93, which inverts the test for a block 1 in flight at the head
  entry, is now caught by the aggregation run's groups on posted key set 1,
  and mutant 8, which holds the verdict's compare of context 3 at 0, by the
  mix run's bursts that hold all six verdict contexts. Both catches depend
  on the bench's timing (a group opener flagged ahead of its take, six
  contexts in use at once), which the bench does not check on its own, only
  the probe. The argument for 101 is proved on the steering and dispatch
  units (`make formal`). That for 9 is checked to 28 cycles after reset on
  steering, dispatch, GHASH, verdict unit and release (`make formal`) and
  is not proved; 21 and 98 are argued only. The part of 9's argument that
  rests on the generation check holds for MAC verdicts only: the top takes
  a forced verdict's generation when the force is raised, so a stale forced
  verdict would pass that check, and forced verdicts rest on timing alone
  (one cycle of margin in the check's cover trace).
- The flow's repair after routing reads `slack_max` ahead of its hold
  swaps and prints a stale worst slack (-909 ps on placement 9); the script
  is left alone in release 1.1, so that the block's databases stay those of
  release 1.0, and only fresh sessions' figures are quoted.
- The flow's own drop report in its final stage reads 21.0% on VDD and 23.4%
  on VSS on placement 9 (about 30% on placement 8), against sign-off's 1.83%
  and 1.86%. Its currents come from the timer's power with the default
  switching activity at SS (614 to 692 mW, against sign-off's 114 mW at the
  workload's activity); on the same grid, sign-off's power scaled to 614 mW
  read 12.0% (run record "Drop reading of the flow's final stage on
  placement 9"). Only sign-off's figure is used.


## Hand-off views

`make views` builds, for each level under `build/views/LEVEL/`, the GDS, the
final netlist, the SDC of both modes, SPEF and a Liberty timing model for SS
and FF (one corner per session, from the functional SDC without the clock
ports' driving cell), and the abstract LEF with its M7 check
(integration notes, Hand-off views). The views are built, never committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `ide_rx` |
| `tb/` | top-level testbench, unit benches, local simulation models of the SRAM and clock-gate cells |
| `model/` | Python reference model and its checks, Murphi protocol models |
| `flow/` | ORFS configuration, constraints by mode, Tcl hooks |
| `scripts/` | our own checks (floorplan and scan, supply, scan shift, final layout), the timing summary and the layout picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run records and the table of runs |
| `tests/cases/` | GCM test vectors generated by the reference model |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7
platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with the `cryptography` package. `make model` also needs `rumur`,
and `make formal` SymbiYosys.
Detailed routing of this block needs about as much memory as this machine
has (47 GB): on placement 9 the router peaked at 45.6 GB and put 0.45 GB in
swap for a few minutes (run record "Placement 9"), and placement 8, before
the rails' sparse vias, used up to 18.3 GB of swap. On such a machine, add
swap as root:

    fallocate -l 24G /var/cache/swap && chmod 600 /var/cache/swap
    mkswap /var/cache/swap && swapon /var/cache/swap

## Commands

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the reference model's checks, the four-state reset check (Icarus),
the reset load check (`make resetcheck`, Yosys, which fails on any flip-flop
that the core or register reset leaves as it is while an asynchronously
asserted reset reaches its D input or enable),
the latency tests that miss 13 cycles (`make latency-misses`, which prints
each listed miss as OPEN), the SymbiYosys proofs (`make formal`, about four
minutes),
`signoff run signoff/ide_rx.toml --only lock,design,bench,mutants,coverage`
beside the flow through global placement with the supply, macro, floorplan
and scan checks, and then `signoff run --early` on the placed database. CI's
global placement runs without the timing and routability modes, at a pinned
8 threads, because its checks don't depend on them. The floorplan check
prints a miss that `signoff/pending` lists as `floorplan_NAME` as OPEN and
lets CI pass; every other miss fails it.

`make signoff` builds the final layout from the committed files (synthesis,
floorplan, placement, clock tree, global and detailed routing, finish, GDS),
runs the four-state check, the scan shift simulation and the final layout
check, and then the whole sign-off run; every one of them runs even when an
earlier one fails, and the target fails if any did (`SIGNOFF_FLAGS=--record`
renews runs/signoff.csv). The route stage may need swap on a 47 GB machine
(see Tools); the flow takes about 3 hours and each level's sign-off about an
hour at this size. It then builds the
ECO of the late kit update on that layout and signs off `ide_rx_eco` as well
(`make signoff-eco` alone). `make views` writes the hand-off views. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `detail-route`,
`route`, `final`, `gds` (ORFS stages into `build/flow`; `route` includes
the repair after routing unless `IDE_RX_ROUTE_REPAIR=0`), `make bench`, `mutants`, `coverage`,
`xcheck`, `model` (the Murphi models, outside CI), `model-test`, `formal`
(the SymbiYosys proofs, in CI, 1 min 37 s on 6dd12f3, all tasks
decided). The group probe (`tb/probe/run_group_probe.sh`) runs the group
cases of the Specification's latency table outside the bench.

The late kit update (document "Late kit update ECO"): `make kit-update` builds the patched copy
of the platform under `build/kit` and checks it; `eco-start`, `eco-time`,
`eco-repair`, `eco-time-after`, `eco-route`, `eco-final` and `eco-gds` are
the ECO's stages on the signed-off layout, `eco-check` measures its own
targets (banned instances, changed share, macros, pins, grid, clock wires
and the rule's spacing of new wires), `eco-check-layout` runs our clock tree
check on the ECO and `eco-time-routed` reports its timing with every
endpoint whose hold fell. `make close` runs the same stages on the stock
kit (`make stock-kit` links it under `build/kit_stock`) as the closure of
the block's own routed layout, into `build/close` and the flow variant
`close`; it is not part of `make signoff` yet. `make image` draws the picture above.
