# ide_rx: PCIe link IDE receive engine

`ide_rx` terminates PCIe link IDE on one x1 downstream port of a 128-lane Gen5
storage switch, which holds 64 copies. It decrypts every TLP from the data link
layer with AES-256 in counter mode, checks its 96-bit MAC with GHASH, holds the
plaintext in eight 256x64 SRAMs until the MAC has passed, and forwards it on a
256-bit valid/ready fabric port, or drops it and raises an interrupt. The block
is SystemVerilog, built flat on ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and
our own Tcl hooks.

![Placement 8 after detailed routing](runs/route_8_small.png)

The SRAMs sit in four facing pairs along the north edge, the link port is on
the south edge and the register port, clocks and scan on the east edge.

## Status

The design is **not signed off**, and release 1.0 has not been made. Both
levels are open: the block `ide_rx`, on the RTL of its second freeze, and its
ECO for the late kit update, `ide_rx_eco`.

The second freeze (RTL 97e62b5, specification, RTL freeze) holds the last
batch of changes: the non-posted bypass with its own fabric ready and two
buffer rings (design review S1), the bounded key write (C7),
`HASH_KEY_READY`, the registered slot choice of the prefetch, and register
names that survive synthesis. Placement 8 is its first layout (run record
"Placement 8", flow of 376a347). The repair after routing now runs on it by
Vt swaps only, which keep every wire (run record "Repair after routing on
placement 8"): 631 cells changed Vt, 628 of them to SLVT on setup paths.

The ide_rx column comes from one whole sign-off run on the layout of
4c2b1e2 (configuration and bench of 83bb00e), except for DRC, LVS and the
drop. Its verdict can only be FAIL, since DRC and LVS failed on that layout,
and its timing audits, clocks, power and ir checks had not ended when this
was written. That layout had been saved after an extraction, which re-encoded
every wire, and the GDS merge dropped 19 short M2 segments, so its DRC and
LVS failed. Commit f72505c applies the same 631 swaps to the routed database
as it was; its layout merged without a dropped segment, and DRC and LVS were
run again on it (`signoff run --only drc,lvs`). Masters and wire geometry
are the same in both, so the other figures stand for it.

| Target | Limit | ide_rx (placement 8 with the repair after routing) | ide_rx_eco |
| --- | --- | --- | --- |
| Link rate with 256-byte TLPs | at least 125 beats per 1,000 cycles | 125 (bench `workload`) | RTL unchanged |
| Release latency, MAC beat to first fabric beat | at most 13 cycles | 12 (bench `latency`) | RTL unchanged |
| Core clock, setup at SS with OCV | 1.0 GHz, both modes | met: +12.3 ps at SS in mode func (`u_verdict/used[1]` to `u_verdict/mac_fail`), +163.7 ps at TT, +219.1 ps at FF (sign-off, whole run); -21.9 ps before the repair | -12.7 ps at SS with the new capacitance before the ECO, +10.1 ps after its Vt repair (ECO scripts, not signed off) |
| Hold, both modes | met at SS, TT and FF | -1.5 ps at SS from `scan_in[8]` (one endpoint); +1.9 ps at FF (sign-off) | +5.6 ps at SS and +2.3 ps at FF (func), +0.8 ps at FF (shift), before and after the ECO (ECO scripts) |
| Max slew | 320 ps (SDC) | met at SS, TT and FF (sign-off electrical check); 16 pins over at SS before the repair | 16 pins over at SS with the new capacitance, before and after the ECO (ECO scripts) |
| Port registers about the mean clock arrival | within 50 ps | within 50 ps (repair stage's reading: -22.7 to +36.2 ps at SS); one clock pin at 61.6 ps of slew at TT against 60 ps (`u_prefetch/block0_wanted[3]`, same reading; sign-off read 61.6 ps before the repair) | not built |
| Clock tree, skew and insertion at SS | 60 ps, 400 ps (specification, Clocks) | 79.7 ps and 450.2 ps on placement 8 before the repair, which changes no clock cell (`scripts/check_layout.tcl`) | not built |
| Function of the final netlist | bench passes, equal to synthesis and RTL | gate-level bench 24 of 24 with the SLVT swaps, equivalent to synthesis; RTL comparison open (1,315 of 22,009 registers differ, 222 RTL registers unpaired) | not built |
| Outline | die at most 61,000 um2, 1.6:1 | die 312.384 x 195.210 um (60,980.5 um2), core 310.176 x 193.050 um; cells and macros 48.99% of the core at the floorplan, 50.39% after routing (`scripts/check_layout.tcl`, without taps, fill and decaps) | frozen with the block |
| SLVT cells | at most 35% | 1.35% before the repair, 631 more after it (about 1.7%) | 982 more after its repair |
| Size | ceiling 310,000 cells | 178,408 synthesised cells, 160,203 logic cells (sign-off size check) | 982 new masters, 0 added, 982 of 177,638 (0.55%) |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 in control logic (85%) | RTL unchanged |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.31% of branches | RTL unchanged |
| DRC, LVS | no error beyond a stock block's | on the layout of f72505c: DRC passes (128 of 640 windows, nothing beyond the 18 rules that stock blocks break), LVS passes (metal and vias traced to the pins) | not built |
| Static IR drop | at most 3% per rail | VSS 3.05% (fails), VDD 2.69% on placement 8 before the repair (run record "Sign-off of placement 8"); the whole run on the repaired layout had not reached its ir check when this table was written | not built |
| Banned instances, changed share | 0, at most 12% | | 0 banned; 982 of 177,638 changed (0.55%), ECO check passes on the repaired database |

The ECO of the late kit update ran its repair on the repaired placement 8
(layout of f72505c) with the patched platform of `make kit-update` (run
record "ECO on the repaired placement 8"), now by Vt swaps only
(`IDE_RX_ECO_SWAP_ONLY=1`), so that no wire changes: no banned instance was
found, 982 of 177,638 instances got another Vt (0.55%, `scripts/check_eco.tcl`,
ECO CHECK PASS with macros, pins and both grids unchanged), and the worst
setup at SS went from -12.7 ps with the new capacitance to +10.1 ps, with
hold at +5.6 ps at SS and +2.3 ps at FF (func) and +0.8 ps at FF (shift).
16 pins stay over the slew limit at SS, which needs buffers. Its final
stage, GDS, sign-off and views were not run.

Closed: specification, interface, design review (R1 to R13, S1 to S6, C1 to
C10, D1 to D13), protocol models with the non-posted bypass, and the Python
reference model; full RTL at size and its second freeze; the top-level
testbench (twelve runs with the order scoreboard, exact timing table,
key-write watchdog and the reset sweep over the posted ring, in CI with
mutants and coverage); constraints for both modes; the flow from synthesis
to GDS with the fixed outline, SRAM pairs, pins, power grid to M9, the M7
reservation, scan chains restitched after the tree, port registers balanced
at the tree stage, the repair after routing by Vt swaps, and our own checks;
setup at every corner and slew (sign-off, whole run); the kit update by
script with its check; the ECO stages with the ECO level's sign-off
configuration and target check; the hand-off views (`make views`) with the
abstract's M7 check.

Open (each stands in `signoff/pending` or below):

- Hold -1.5 ps at SS from `scan_in[8]` through its LVT input buffer. The
  repair by Vt swaps reads hold but does not repair it: with the three
  corners loaded, a search for hold paths after a swap stopped the session
  on a failed bounds check in the timing graph, in every order tried.
- One clock pin at 61.6 ps of slew at TT against 60 ps
  (`u_prefetch/block0_wanted[3]`, hung by the tree on a level-2 net). A
  local clock buffer needs a route.
- The incremental detailed route is not usable on this block: after a
  repair with buffers (325 nets without wires), the router's first pass read
  about 2.46 million violations against the kept wires, with or without the
  guides of the kept nets, and needed up to 73 GB. Repairs after routing are
  therefore Vt swaps only.
- The clock tree misses 60 ps of skew and 400 ps of insertion (79.7 ps and
  450.2 ps routed). The latest sinks are the `pending` flags of the buffer
  rows in the north-east corner, whose level-5 buffer stands 40 to 70 um west
  of the sinks it drives; the trunk from the east clock pin takes 159 ps
  (run record "Placement 8").
- Static drop on VSS 3.05% against 3% (placement 8) at a clock leaf on the
  north edge between the SRAM pairs, where the last M8 straps stop 14 to 17
  um short of the edge. A grid with M8 every 10.8 um and one V1 cut every
  0.54 um on the rails read 1.79% on VSS and 2.20% on VDD with placement 8's
  cells and power (the same analysis read 3.05% and 2.69% on the grid as
  built), with 364,960 V1 cuts against 5,458,936. It needs a new layout and
  is not in this flow yet.
- RTL comparison: 222 RTL and 36 netlist registers unpaired. Their causes
  are found (registers that synthesis merges as duplicates or removes as
  constant, and index copies that memory mapping adds beside the named
  register); removing six redundant registers from the RTL and mapping the
  arrays to flip-flops before synthesis passes the comparison on a floorplan
  database. It needs a new freeze and layout and is not in this tree yet.
- Detailed routing takes 3 hours and needs swap (47.7 GB at its peak, run
  record "Route of placement 8"). The sparse rail vias above remove most of
  the V1 cuts that fill the router's clips; their effect on memory is not
  measured yet.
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
  (specification, Verification). A comparison of the RTL with mutant 96's
  change over the twelve runs and 150 generated sequences saw 77 early
  refills and no difference at the ports; the bench never reaches the terms
  of 8, 100 and 109, and 21 delays one reset stage without a visible effect.
  None of them is proved equivalent.
- The ECO's final stage, GDS and sign-off, the views of both levels on the
  repaired layout, `make signoff` for both levels from a clean checkout, and
  release 1.0.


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
Python 3 with the `cryptography` package. `make model` also needs `rumur`.
Detailed routing of this block needs more memory than the 47 GB of this
machine: the route stage ran with 72 GB of swap beside it, of which it used
about 30 GB alone (run records "Route of placement 5b" and "Route of
placement 6"). On such a machine, as root:

    fallocate -l 48G /var/cache/swap && chmod 600 /var/cache/swap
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
renews runs/signoff.csv). The route stage needs swap on a 47 GB machine (see
Tools); the whole run takes several hours at this size. It then builds the
ECO of the late kit update on that layout and signs off `ide_rx_eco` as well
(`make signoff-eco` alone). `make views` writes the hand-off views. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `detail-route`,
`route`, `final`, `gds` (ORFS stages into `build/flow`; `route` includes
the repair after routing unless `IDE_RX_ROUTE_REPAIR=0`), `make bench`, `mutants`, `coverage`,
`xcheck`, `model` (the Murphi models, outside CI), `model-test`.

The late kit update (doc/eco.rst): `make kit-update` builds the patched copy
of the platform under `build/kit` and checks it; `eco-start`, `eco-time`,
`eco-repair`, `eco-time-after`, `eco-route`, `eco-final` and `eco-gds` are
the ECO's stages on the signed-off layout, and `eco-check` measures its own
targets (banned instances, changed share, macros, pins and grid).
