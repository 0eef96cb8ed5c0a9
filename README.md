# ide_rx: PCIe link IDE receive engine

`ide_rx` terminates PCIe link IDE on one x1 downstream port of a 128-lane Gen5
storage switch, which holds 64 copies. It decrypts every TLP from the data link
layer with AES-256 in counter mode, checks its 96-bit MAC with GHASH, holds the
plaintext in eight 256x64 SRAMs until the MAC has passed, and forwards it on a
256-bit valid/ready fabric port, or drops it and raises an interrupt. The block
is SystemVerilog, built flat on ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and
our own Tcl hooks.

![Placement 5 after the clock tree and global route](runs/place_5.png)

The SRAMs sit in four facing pairs along the north edge, the link port is on
the south edge and the register port, clocks and scan on the east edge.

## Status

The design is **not signed off**. The RTL is frozen at commit fbf483e
(specification, RTL freeze). Placement 5 (flow of commit 3c72fb2 on that RTL)
went through the clock tree and global routing without overflow, but its
detailed routing ran out of memory: the router grew by about 1.4 GB for every
percent of the die in its first iteration, at 8 and at 4 threads, and was
killed past 36 to 43 GB of the machine's 47 (run record "Placement 5"). There
is therefore no routed database, GDS or whole sign-off run yet. Figures below
name the run that gave them.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Link rate with 256-byte TLPs | at least 125 beats per 1,000 cycles | 125 | bench `workload` |
| Release latency, MAC beat to first fabric beat | at most 13 cycles | 12 | bench `latency` |
| Core clock, setup at SS with OCV | 1.0 GHz | -58.6 ps after placement (ideal clocks); -30.2 ps after global route (placement parasitics, propagated clocks) | placement 5 |
| Hold at FF | met | -37.9 ps after global route (placement parasitics), to be read on the routed layout | placement 5 |
| Outline | 1.6:1 at 48% | 312.384 x 195.210 um | placement 5 |
| SLVT cells | at most 35% | 0.53% after the clock tree | placement 5 |
| Clock tree, skew and insertion at SS | 60 ps, 400 ps (specification, Clocks) | 71.1 ps and 541.6 ps on the trial tree; missed | clock-tree trial |
| Planned size | about 50,000 placed cells, ceiling 100,000 | 164,482 placed cells; about 170,000 is the corrected plan | placement 5 |
| Mutants | 85% of all, 70% of control | 28 of 30, 15 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | `signoff --only coverage` |
| Routing on M1 to M7, M7 tracks 3k+2 kept free | | blockages placed; global route without overflow | placement 5 |
| Static IR drop, DRC, LVS, power, full sign-off | | not run yet | |
| Late kit update (ECO) | | not started | |

Closed: specification, interface, design review (R1 to R13, S1 to S6, C1 to
C10), protocol models and the Python reference model; full RTL at size and
its freeze; the top-level testbench (twelve runs pass, mutants and coverage
above their bars, both in CI); constraints for both modes; the flow through
global routing with the designed floorplan, SRAM pairs, pins, power grid to
M9, the M7 reservation, scan chains restitched after the tree, and our own
checks (floorplan and scan, supply, scan shift simulation, final layout).

Open (each stands in `signoff/pending` or below):

- Detailed routing needs more memory than the machine has (about 140 GB at
  the rate seen), so the GDS and the whole sign-off run of both modes are
  open. The cause inside the router is not found yet.
- The flow of this commit orders the scan chains by clock arrival after the
  tree (placement 5b), which left 288 hold buffers after the tree instead of
  547; placement 5 itself was built with chains in placement order, and
  placement 5b has reached the clock tree only.
- Placed timing misses the trial bound of -50 ps by 8.6 ps (placement 5); the
  repairs after the tree and at global route bring setup to about -30 ps with
  placement parasitics.
- The clock tree misses our own 60 ps skew and 400 ps insertion targets.
- The design is about three times the planned size (specification, Size and
  area); the logic cell count is over the 150,000 that the limit allows.
- A mix of TLPs without payload and one-beat writes at line rate on one key
  slot can exceed the 13-cycle release latency (20 to 38 cycles seen in a
  trial outside the bench); the bench's own latency run passes at 12. Group
  members after the first are not bounded by the bench (23 cycles seen).
- Non-posted TLPs can't pass a blocked head (design review S1).
- A key write to a slot that carries traffic can be held for as long as TLPs
  keep coming (design review C7).
- Weaknesses found by reasoning, not by a failing test: a TLP that arrives
  before its slot's hash key is computed (about 20 cycles after a key write)
  fails its MAC, which an assertion flags; a verdict for a descriptor index
  that has already been retired and reused would apply to the new TLP; the
  key slot writes, accumulators and verdict contexts have fixed counts that
  only assertions guard.
- Surviving mutants: 4, 30, 92, 96/97, 100, 102 change timing only or are
  unreachable by legal traffic (judged by reasoning and probes, not proved);
  20 (one reset copy never cleared) changes no output within the minimum
  reset length.
- The ECO of the late kit update has not been started.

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
about 30 GB (run record "Route of placement 5b"). On such a machine, as root:

    fallocate -l 48G /var/cache/swap && chmod 600 /var/cache/swap
    mkswap /var/cache/swap && swapon /var/cache/swap

## Commands

The test command, which continuous integration runs from a clean checkout:

    make ci

It runs the reference model's checks, the four-state reset check (Icarus),
`signoff run signoff/ide_rx.toml --only lock,design,bench,mutants,coverage`
beside the flow through global placement with the supply, macro, floorplan
and scan checks, and then `signoff run --early` on the placed database.

`make signoff` builds the final layout from the committed files (synthesis,
floorplan, placement, clock tree, global and detailed routing, finish, GDS),
runs the four-state check, the scan shift simulation and the final layout
check, and then the whole sign-off run. `make handoff` writes the GDS,
netlist, SDC, SPEF, abstract LEF and a timing model for each corner. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`,
`gds` (ORFS stages into `build/flow`), `make bench`, `mutants`, `coverage`,
`xcheck`, `model` (the Murphi models, outside CI), `model-test`.
