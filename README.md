# ide_rx: PCIe link IDE receive engine

`ide_rx` terminates PCIe link IDE on one x1 downstream port of a 128-lane Gen5
storage switch, which holds 64 copies. It decrypts every TLP from the data link
layer with AES-256 in counter mode, checks its 96-bit MAC with GHASH, holds the
plaintext in eight 256x64 SRAMs until the MAC has passed, and forwards it on a
256-bit valid/ready fabric port, or drops it and raises an interrupt. The block
is SystemVerilog, built flat on ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and
our own Tcl hooks.

![Placement 9 after detailed routing](runs/route_9_small.png)

The SRAMs sit in four facing pairs along the north edge, the link port is on
the south edge and the register port, clocks and scan on the east edge.

## Status

**Release 1.0 is commit 72129a7.** `make signoff SIGNOFF_FLAGS=--record`
ran on a fresh clone of it with an empty build folder (run record "Release
1.0 build"). Its flow rebuilt placement 9 exactly: the databases of
synthesis, placement and the clock tree are byte for byte those of the run
"Placement 9", and sign-off wrote the same figures to `runs/signoff.csv`.

- `ide_rx` is signed off: the whole run gives **SIGNOFF PASS** (27 checks
  passed; lock not applicable in that clone, since the locked limits are
  not beside it, and passed in the working copy's runs of placement 9), and
  the release run (`signoff run signoff/ide_rx.toml --release`) gives
  **SIGNOFF PASS** (28 checks passed, the record included).
- `ide_rx_eco` is **not signed off**: its whole run gives SIGNOFF OPEN (28
  checks passed, slew open on three pins at FF, 0.3203 ns against 0.32 ns),
  and its release run (`signoff run signoff/ide_rx_eco.toml --release`)
  gives **SIGNOFF FAIL** (28 passed, electrical failed), since a release
  run admits nothing pending.
- One target of the specification that the sign-off command does not judge
  is missed at both levels: the clock tree's skew and insertion, which our
  own layout check measures (below). `make signoff` therefore exits with a
  failure (status 2), from that check alone.

The figures below come from that build (commit 72129a7; its flow stages'
inputs equal those of placement 9, whose synthesis to placement ran at
8f23440 and tree stage to GDS at 2c71a51), except where a run record is
named. Later commits change the ECO's stages (below) and documents; no
input of a flow stage of the block differs from 72129a7.

| Target | Limit | ide_rx (release 1.0, placement 9) | ide_rx_eco (release 1.0, ECO on placement 9) |
| --- | --- | --- | --- |
| Link rate with 256-byte TLPs | at least 125 beats per 1,000 cycles | 125 (bench `workload`) | RTL unchanged |
| Release latency, MAC beat to first fabric beat | at most 13 cycles | 12 (bench `latency`) | RTL unchanged |
| Core clock, setup at SS with OCV | 1.0 GHz, both modes | met: +10.2 ps at SS in mode func (`u_release/g_ring[1].u_ring/cursor[0]` to `cursor_plain`), +144.5 ps at TT, +207.4 ps at FF; shift +736.3 ps at SS (sign-off, whole run) | -12.4 ps at SS with the new capacitance before the ECO, +10.3 ps after (ECO scripts); sign-off: +10.3 ps at SS, +134.9 ps at TT, +199.4 ps at FF in mode func, +725.2 ps at SS in shift |
| Hold, both modes | met at SS, TT and FF | met: +12.4 ps at SS, +6.2 ps at TT, +2.8 ps at FF in both modes (sign-off, whole run) | +16.5 ps at SS, +2.1 ps at FF (func), +4.5 ps at FF (shift), before and after (ECO scripts); sign-off: +16.5 ps at SS, +10.4 ps at TT, +2.1 ps at FF in both modes |
| Max slew and capacitance | 320 ps (SDC) | met at every corner (sign-off electrical) | 3 pins at FF up to 320.64 ps before the ECO, 320.32 ps after (ECO scripts); sign-off electrical open on the same 3 pins (0.3203 ns against 0.32 ns, func and shift at FF), pending with three attempts |
| Clock pin slew at TT, port registers about the mean arrival | 60 ps, within 50 ps | met (sign-off clocks); worst clock pin 41.1 ps at TT, port registers -23.7 to +38.3 ps at SS (repair stage's reading) | met (sign-off clocks); clock tree and port registers unchanged |
| Clock tree, skew and insertion at SS | 60 ps, 400 ps (specification, Clocks) | missed: 98.6 ps and 458.0 ps routed (`scripts/check_layout.tcl`); 77.2 and 440.4 ps at the tree stage | clock tree unchanged |
| Function of the final netlist | bench passes, equal to synthesis and RTL | gate-level bench, equivalence and RTL comparison pass (sign-off) | gate-level bench, equivalence with the block's synthesis and RTL comparison pass (sign-off) |
| Outline | die at most 61,000 um2, 1.6:1 | die 312.384 x 195.210 um (60,980.5 um2), core 310.176 x 193.050 um; cells and macros 50.45% of the core after routing (`scripts/check_layout.tcl`, without taps, fill and decaps), 49.1% at placement (the placer's lower bound) | frozen with the block |
| SLVT cells | at most 35% | 2,920 of 178,479 (1.64%, `scripts/check_layout.tcl`) | 1,366 more; 3 cells from LVT to RVT |
| Size | ceiling 310,000 cells | 177,655 synthesised cells (sign-off size check passes) | 0 added |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 in control logic (85%); survivors 8, 21, 96, 100, 109 | RTL unchanged |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.31% of branches | RTL unchanged |
| DRC, LVS | no error beyond a stock block's | DRC passes (128 of 640 windows, 52,831 markers in the 17 rules that stock blocks break), LVS passes | DRC passes (the same 128 windows, 52,831 markers in the 17 rules), LVS passes |
| Static IR drop | at most 3% per rail | VDD 1.83%, VSS 1.86% (sign-off) | VDD 1.83%, VSS 1.87% (sign-off) |
| Banned instances, changed share | 0, at most 12% | | 0 banned; 1,369 of 178,601 changed (0.77%), macros, 661 pins and both grids unchanged (`scripts/check_eco.tcl`, ECO CHECK PASS) |

Own checks in the release build: `make xcheck` passes, the scan shift
simulation passes on all 17 chains (1,342 to 1,393 flops in the 16
`clk_core` chains, 76 in `clk_reg`), and `scripts/check_layout.tcl` passes
every item except the clock tree (outline, utilisation, SLVT share, routing
layers, M1 use, M7 blockages and tracks). Detailed routing took 79 minutes
at 14 threads with a peak of 45.5 GB (3 hours and 18 GB of swap on
placement 8, before the rails carried one V1 cut every 0.54 um), and the
flow 2 hours 50 minutes from synthesis to GDS. CI took 19 minutes 53
seconds on a fresh clone of 166704b, 21 minutes 30 seconds on 9fb89c4
while two sign-off runs shared the machine, and 23 minutes 16 seconds on
ba99433 beside a sign-off release run.

The ECO of the late kit update (run records "ECO on placement 9" and
"Release 1.0 build") changed Vt only: no banned master was in the layout;
8 slew drivers and 1,358 cells on setup paths went to SLVT, and the 3 loads
of the slew net that were in LVT went to RVT, the Vt of least input
capacitance. It moved no cell and changed no wire, so its route step only
copies the database.

The ECO now adds and routes cells (commits e24e321 and a3893b8; run record
"ECO on placement 9 with buffers"); it is not yet routed to the end, so
the ECO column above is still release 1.0's. Its first round swaps slew
drivers to SLVT and lets `repair_design` buffer the nets that stay over the
288 ps aim, inside an incremental global route; the later rounds swap Vt
for slew and setup. On placement 9 it added 7 buffers (the slew net of 46
loads among their nets), swapped 1,362 cells to SLVT (8 slew drivers, 1,354
for setup) and moved no cell of the start; by the ECO scripts with the
changed nets estimated, no pin is over 320 ps at SS or FF, 17 pins of one
net stay over 288 ps at FF (up to 298.7 ps), and setup reads +10.3 ps at
SS after the third round. The incremental detailed route of its 13 changed
nets first read the clock tree's kept wires as 425 spacing violations
under their non-default rule and did not converge in twelve iterations;
with that rule lifted from kept nets for the route (and restored after),
it ended at 0 violations after four iterations, in 29 minutes at 14
threads with a peak of 43.2 GB. The ECO's final stage, GDS, target check
and sign-off have not yet run on that routed database.

Closed: specification, interface, design review, protocol models with the
non-posted bypass, and the Python reference model; full RTL at size and its
third freeze (8f23440); the top-level testbench with mutants and coverage in CI;
constraints for both modes; the flow from synthesis to GDS with the fixed
outline, SRAM pairs, pins, the power grid to M9 with sparse rail vias, the
M7 reservation, scan chains restitched after the tree, port registers
balanced at the tree stage, the repair after routing by Vt swaps with its
hold guard, and our own checks; `make signoff` from a clean checkout, and every
sign-off check of `ide_rx` in its whole and release runs; the kit update by
script with its check; the ECO stages and their target check; the hand-off
views of both levels with the abstract's M7 check (`make views`, built in
the release build); release 1.0 (72129a7).

Open (each stands in `signoff/pending` or below):

- The clock tree misses 60 ps of skew and 400 ps of insertion (98.6 ps and
  458.0 ps routed on placement 9; the best routed tree was placement 7's,
  60.1 and 418.3 ps). The tree builder pads every branch to its slowest, the
  prefetch entries behind two clock gates, and leaves of the AES pipeline and
  buffer-row branches stand 60 to 90 um from their parents. Four attempts
  are on record (run records "Clock tree study on placement 6",
  "Placement 7", "Placement 8", "Clock tree leaves on placement 8"); moving
  late leaves onto upper nets made it worse. This is our own check, which
  the sign-off command does not make.
- `ide_rx_eco`: 3 pins at FF stay over the 320 ps slew limit with the new
  capacitance in the routed ECO of release 1.0, up to 0.3203 ns at
  sign-off (`u_buffer/_44808_/C` and two more, on one net of 46 loads whose
  BUFx6f driver is already SLVT; the slew comes from the wire). Three Vt
  swaps were tried (run record "ECO on placement 9"); the ECO with buffers
  takes the net under 320 ps by the ECO scripts and its route ends at 0
  violations, but it has not yet been through the final stage and
  sign-off (above). It stands in `signoff/pending`, so the ECO level is not
  signed off.
- The incremental detailed route: the 2.46 million violations that the
  router read on placement 8 came from a database saved after an
  extraction, which writes every wire anew (on placement 9: 179,001 of
  179,007 nets changed, half the wire length and nine in ten wire-end
  extensions gone); the ECO start read 193 at the same point (run record
  "ECO on placement 9 with buffers"). No stage saves a database after an
  extraction, and `scripts/check_eco.tcl` fails one that was. The router's
  incremental mode still costs about as much as a route from empty in its
  first iteration (about 22 minutes and 44 GB at 14 threads), and it read
  the clock tree's kept wires as violating their non-default rule.
- Region guides for the AES pipelines failed detailed placement twice, so
  the flow places by density alone (run record "Placement 7").
- A mix of TLPs without payload and one-beat writes at line rate on one key
  slot can exceed the 13-cycle release latency (20 to 38 cycles seen in a
  trial outside the bench); the bench's own latency run passes at 12. Group
  members after the first are not bounded by the bench (23 cycles seen).
- A key write also waits while the link pauses inside a TLP of any slot, so
  a long pause can make it refused. A non-posted descriptor index is reused
  after 16 allocations, which only the simulation generation check guards.
  Rows written across a change of ring can meet one bank twice in a row,
  which only an assertion covers.
- Surviving mutants: 8 and 21 over all, 96, 100 and 109 in control logic
  (specification, Verification). The argument for 100 is proved on the
  steering and dispatch units (`make formal`, one of its two properties in a
  19-minute run outside the target); the proof of 109 timed out undecided,
  so `make formal` fails, and the argument for 109 was found to leave out a
  key write in the cycle in which its slot's hash key request is loaded.
  8, 21 and 96 are argued only. `make formal` is not part of CI (about 10
  minutes).
- Release 1.0 was made with the ECO level not signed off: its release run
  fails on the slew item above. Release 1.1 (both levels signed off, from
  `make signoff` on a clean checkout) is not made: a clean build of this
  commit's flow was started and stopped during its detailed route, to give
  the machine's memory to the ECO's route; its synthesis, floorplan,
  placement and tree databases were byte for byte those of placement 9.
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
`signoff run signoff/ide_rx.toml --only lock,design,bench,mutants,coverage`
beside the flow through global placement with the supply, macro, floorplan
and scan checks, and then `signoff run --early` on the placed database. CI's
global placement runs without the timing and routability modes, at a pinned
8 threads, because its checks don't depend on them.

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
(the mutant proofs, outside CI; it fails while the proof for mutant 109 is
undecided).

The late kit update (doc/eco.rst): `make kit-update` builds the patched copy
of the platform under `build/kit` and checks it; `eco-start`, `eco-time`,
`eco-repair`, `eco-time-after`, `eco-route`, `eco-final` and `eco-gds` are
the ECO's stages on the signed-off layout, and `eco-check` measures its own
targets (banned instances, changed share, macros, pins and grid).
