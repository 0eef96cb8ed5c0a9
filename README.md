# ide_rx: PCIe link IDE receive engine

`ide_rx` terminates PCIe link IDE on one x1 downstream port of a 128-lane Gen5
storage switch, which holds 64 copies. It decrypts every TLP from the data link
layer with AES-256 in counter mode, checks its 96-bit MAC with GHASH, holds the
plaintext in eight 256x64 SRAMs until the MAC has passed, and forwards it on a
256-bit valid/ready fabric port, or drops it and raises an interrupt. The block
is SystemVerilog, built flat on ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and
our own Tcl hooks.

![Placement 6 after detailed routing](runs/route_6.png)

The SRAMs sit in four facing pairs along the north edge, the link port is on
the south edge and the register port, clocks and scan on the east edge.

## Status

The design is **not signed off**. The RTL of the second freeze (commit
97e62b5, specification, RTL freeze) holds the last batch of changes: the
non-posted bypass with its own fabric ready and two buffer rings (design
review S1), the bounded key write (C7), `HASH_KEY_READY`, the registered
slot choice of the prefetch, and register names that survive synthesis. Its
bench passes all twelve runs, and it has been placed (placement 8) but not
routed. The
last full sign-off is that of placement 6 (first freeze, fbf483e). The flow
changed after it (placement 7, on the first freeze's RTL): placement density
from the utilisation, a 15% electrical margin, the clock tree of the clock
tree study routed on M5 to M7, port registers balanced at the tree stage,
and the outline fixed in the configuration. Figures below name the run that
gave them.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Link rate with 256-byte TLPs | at least 125 beats per 1,000 cycles | 125 | bench `workload`, second freeze |
| Release latency, MAC beat to first fabric beat | at most 13 cycles | 12 | bench `latency`, second freeze |
| Core clock, setup at SS with OCV | 1.0 GHz | -31.9 ps after routing, mode func (`u_dispatch/take_slot[0]` to `u_prefetch/take_block0`, a path the second freeze shortens from 11 to 5 logic levels); -0.4 ps at global route of placement 7 (`scripts/timing_report.tcl`, global-route parasitics) | placement 6; placement 7 |
| Hold, both modes | met at SS, TT and FF | -20.0 ps at SS, -18.2 ps at FF, from `scan_in[15]`; +8.2 ps at SS and +5.1 ps at FF at global route of placement 7 | placement 6; placement 7 |
| Max slew | 320 ps (SDC) | 347.3 ps at SS (47 pins), 353.4 ps at FF (58 pins); the flow now repairs to 15% under the limit | placement 6 |
| Port registers about the mean clock arrival | within 50 ps | up to 71.9 ps early at SS (9 of 961); -13.5 to +21.9 ps after the tree stage of placement 7 | placement 6; placement 7 |
| Function of the final netlist | bench passes, equal to synthesis | bench passes at gate level, equivalent to the synthesised netlist; the gate-level bench also passes on placement 7's tree-stage netlist with its SLVT clock gates | placement 6; placement 7 |
| Outline | die at most 61,000 um2, 1.6:1 | die 312.384 x 195.210 um (60,980.5 um2), core 310.176 x 193.050 um (59,879.5 um2), fixed; 48.99% of the core in cells and macros at the floorplan of the second freeze, 49.33% after routing of placement 6 (`scripts/check_layout.tcl`, cells and macros without taps, fill and decaps) | second freeze floorplan; placement 6 |
| SLVT cells | at most 35% | 1.12% | placement 6 |
| Clock tree, skew and insertion at SS | 60 ps, 400 ps (specification, Clocks) | 115.4 ps and 554.0 ps routed; 38.9 ps and 419.2 ps after the tree stage of placement 7, 60.1 ps and 418.3 ps on its routed tree (OpenROAD's extraction) | placement 6; placement 7 |
| Size | ceiling 310,000 cells (corrected plan about 155,000 logic cells) | 154,334 logic cells (sign-off size check); 178,028 synthesised cells at the second freeze | placement 6; second freeze |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%, one more proved equivalent), 14 of 20 in control logic (70%, at the bar) | second freeze bench |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.31% of branches | second freeze bench |
| Routing on M1 to M7, M7 tracks 3k+2 kept free | | routed with 0 violations, nothing above M7, 1,627 reserved tracks clear | placement 6 |
| DRC, LVS | no error beyond a stock block's | DRC: nothing beyond the 17 rules that stock blocks break (128 of 640 windows); LVS: every pin on its net | placement 6 |
| Static IR drop at the workload's power | at most 3% per rail | 2.87% on VSS, 2.03% on VDD (112.4 mW at TT, fed over the M9 pins) | placement 6 |
| Late kit update (ECO) | no banned cell, at most 12% changed, every target | trial on placement 6 before its incremental route: 0 banned instances (none were used), 771 of 171,981 instances changed (0.45%), setup at SS -48.7 ps before and +10.3 ps after; hold -44.7 ps at FF and 23 slew pins left on placement estimates | ECO trial (run record "ECO trial on placement 6") |

Closed: specification, interface, design review (R1 to R13, S1 to S6, C1 to
C10, D1 to D13), protocol models with the non-posted bypass, and the Python
reference model; full RTL at size and its second freeze with the changes of
the closure batch; the top-level testbench (twelve runs, with the order
scoreboard, exact timing table and key-write watchdog, in CI with mutants and
coverage); constraints for both modes; the flow from synthesis to GDS with
the fixed outline, SRAM pairs, pins, power grid to M9, the M7 reservation,
scan chains restitched after the tree, port registers balanced at the tree
stage, and our own checks; a routed layout (placement 6) whose netlist is
equivalent to synthesis, with power, drop, DRC, LVS, routing and crossings
passing at sign-off; the kit update by script with its check, and the ECO
stages up to the incremental route with the ECO level's sign-off
configuration and target check.

Open (each stands in `signoff/pending` or below):

- The second freeze has only been placed (placement 8: -2.0 ps setup at SS
  after placement), so none of the other layout figures above comes from it, and the RTL comparison (registers of unpacked
  arrays, fixed in the RTL) and slack on the shortened slot path are not yet
  judged by sign-off.
- Setup and hold of placement 6 (-31.9 ps, -20.0 ps) stand until a routed run
  of the second freeze. The repair after routing is still off: its
  incremental detailed route needs the first route's memory and has not run
  to its end.
- The clock tree of placement 7 misses 400 ps of insertion (419.2 ps after
  its stage, 418.3 ps routed) and, once routed, 60 ps of skew by 0.1 ps
  (60.1 ps): the spread placement puts registers at the
  west edge, 310 um from the clock pin, and the tree's trunk to the centre
  alone takes 150 ps.
- Detailed routing needs about 80 GB (47 GB of memory and the rest in swap)
  and 2.5 to 3 hours at 10 threads: placement 7 routed to 0 violations in
  2 h 49 min with a peak of 46.4 GB and up to 37 GB of swap (run record
  "Route of placement 7"), and nothing after its route was read before the
  session ended; a cut pitch on the M1 to M2 rail vias, which
  hold 40% of the router's memory, added about a point of drop under the
  clock drivers and was not taken (run record "Rail via pitch trial").
- Region guides for the AES pipelines failed detailed placement twice, so
  the flow places by density alone (run record "Placement 7").
- Static drop on VSS is 2.87% against the 3% limit at the workload's power
  on placement 6; the new tree and the rings are not yet measured.
- A mix of TLPs without payload and one-beat writes at line rate on one key
  slot can exceed the 13-cycle release latency (20 to 38 cycles seen in a
  trial outside the bench); the bench's own latency run passes at 12. Group
  members after the first are not bounded by the bench (23 cycles seen).
- A key write now also waits while the link pauses inside a TLP of any slot,
  so a long pause can make it refused. A non-posted descriptor index is
  reused after 16 allocations, which only the simulation generation check
  guards. Rows written across a change of ring can meet one bank twice in a
  row, which only an assertion covers.
- Surviving mutants of the second freeze's draw: 8 (the verdict-on-push term
  of the non-posted ring, which no run reaches), 21 (one reset copy never
  cleared), 90, 102 and 104 (the reset of the buffer's pending bits), 96 (the
  keystream-space term of the prefetch request), 100 (the live flag of a
  dispatch context) and 109 (the in-flight test of a returning hash key).
  None has a better test yet, and control logic sits exactly at the 70% bar.
- The ECO's incremental route, its final stage and GDS, its sign-off run and
  `make signoff` for both levels are not done; hold on the `scan_in[15]` path
  and the slew on one `u_verdict` net miss in its trial.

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
Tools); the whole run takes several hours at this size. `make handoff` writes the GDS,
netlist, SDC, SPEF, abstract LEF and a timing model for each corner. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `detail-route`,
`route`, `final`, `gds` (ORFS stages into `build/flow`; `route` adds the
repair after routing when `IDE_RX_ROUTE_REPAIR=1`), `make bench`, `mutants`, `coverage`,
`xcheck`, `model` (the Murphi models, outside CI), `model-test`.

The late kit update (doc/eco.rst): `make kit-update` builds the patched copy
of the platform under `build/kit` and checks it; `eco-start`, `eco-time`,
`eco-repair`, `eco-time-after`, `eco-route`, `eco-final` and `eco-gds` are
the ECO's stages on the signed-off layout, and `eco-check` measures its own
targets (banned instances, changed share, macros, pins and grid).
