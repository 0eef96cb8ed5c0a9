# ide_rx: PCIe link IDE receive engine

`ide_rx` terminates PCIe link IDE on one x1 downstream port of a 128-lane Gen5
storage switch, which holds 64 copies. It decrypts every TLP from the data link
layer with AES-256 in counter mode, checks its 96-bit MAC with GHASH, holds the
plaintext in eight 256x64 SRAMs until the MAC has passed, and forwards it on a
256-bit valid/ready fabric port, or drops it and raises an interrupt. The block
is SystemVerilog, built flat on ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and
our own Tcl hooks.

![Placement 5b after detailed routing](runs/route_5b.png)

The SRAMs sit in four facing pairs along the north edge, the link port is on
the south edge and the register port, clocks and scan on the east edge.

## Status

The design is **not signed off**. The RTL is frozen at commit fbf483e
(specification, RTL freeze). Placement 5b (flow of commit 5168dc8 on that
RTL) is routed without violations and streamed to GDS, and `make signoff` ran
on it: its own checks and most of the sign-off command's, but the timing of
mode shift did not end within the session, and power and drop could not be
measured (run record "Sign-off of placement 5b"). That run found the final
netlist broken: the scan restitch after the clock tree had moved a buffer
that fed 15 GHASH registers, so every bench run fails on the final netlist.
The restitch is fixed and guarded since commit f087b34, and the flow of this
commit also repairs setup after detailed placement (placement 6); neither has
been taken through routing yet, so `make` rebuilds from placement. Figures
below name the run that gave them.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Link rate with 256-byte TLPs | at least 125 beats per 1,000 cycles | 125 | bench `workload` |
| Release latency, MAC beat to first fabric beat | at most 13 cycles | 12 | bench `latency` |
| Core clock, setup at SS with OCV | 1.0 GHz | -43.6 ps after routing (sign-off extraction, mode func; 136 endpoints, `u_dispatch/take_slot[0]` to `u_prefetch/take_block0`) | placement 5b |
| Placed setup, trial bound | -50 ps or better | -3.9 ps (placement parasitics, ideal clocks) | placement 6 |
| Hold | met | +8.0 ps at SS (sign-off); +0.6 ps at FF with the flow's extraction; the sign-off run did not reach FF | placement 5b |
| Function of the final netlist | bench passes, equal to synthesis | fails: 15 registers differ (scan restitch fault, fixed in the flow) | placement 5b |
| Outline | 1.6:1 at 48% | die 312.384 x 195.210 um, core 310.176 x 193.050 um, 49.4% of the core in cells and macros | placement 5b |
| SLVT cells | at most 35% | 1.21% | placement 5b |
| Clock tree, skew and insertion at SS | 60 ps, 400 ps (specification, Clocks) | 127.1 ps and 574.8 ps; missed | placement 5b |
| Planned size | about 50,000 placed cells, ceiling 100,000 | 164,482 placed cells, 172,462 after routing; about 170,000 is the corrected plan | placement 5b |
| Mutants | 85% of all, 70% of control | 28 of 30, 15 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | `signoff --only coverage` |
| Routing on M1 to M7, M7 tracks 3k+2 kept free | | routed with 0 violations, sign-off's routing check passed, nothing above M7, 1,627 reserved tracks clear | placement 5b |
| DRC, LVS | no error beyond a stock block's | DRC: nothing beyond the 17 rules that stock blocks break (128 of 640 windows); LVS: every pin on its net | placement 5b |
| Static IR drop | at most 5% | not judged (run stopped); the flow's own estimate at its default activity read 28.8% | placement 5b |
| Late kit update (ECO) | | not started | |

Closed: specification, interface, design review (R1 to R13, S1 to S6, C1 to
C10), protocol models and the Python reference model; full RTL at size and
its freeze; the top-level testbench (twelve runs pass, mutants and coverage
above their bars, both in CI); constraints for both modes; the flow from
synthesis to GDS with the designed floorplan, SRAM pairs, pins, power grid to
M9, the M7 reservation, scan chains restitched after the tree, and our own
checks (floorplan and scan, supply, scan shift simulation, final layout);
placed timing within the trial bound (placement 6).

Open (each stands in `signoff/pending` or below):

- The routed database of placement 5b carries the restitch fault; the fixed
  flow has to be taken through the clock tree, routing and sign-off again
  (about 3.5 hours).
- Setup misses by 43.6 ps at SS after routing, on the slot select of the
  prefetch's block 0 registers; no ECO has been run on the routed database.
- The whole sign-off run did not end: the timing of mode shift spent over an
  hour listing pulse widths (mode func took 4 minutes), so the slack at FF,
  the clock and electrical checks and runs/signoff.csv are still open; power
  and drop need the workload, which fails on the broken netlist. Max slew at SS exceeds the SDC's 320 ps by up to 20.6 ps
  on the SE pins of the prefetch clock gates.
- Detailed routing needs about 75 GB (47 GB of memory and 30 GB of swap at
  its peak); see Tools.
- The flow's own drop estimate (28.8% at its default activity) suggests that
  the grid is too weak in the middle of the logic; sign-off's own figure at
  the workload's power is still to come.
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
check, and then the whole sign-off run; every one of them runs even when an
earlier one fails, and the target fails if any did (`SIGNOFF_FLAGS=--record`
renews runs/signoff.csv). The route stage needs swap on a 47 GB machine (see
Tools); the whole run takes several hours at this size. `make handoff` writes the GDS,
netlist, SDC, SPEF, abstract LEF and a timing model for each corner. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`,
`gds` (ORFS stages into `build/flow`), `make bench`, `mutants`, `coverage`,
`xcheck`, `model` (the Murphi models, outside CI), `model-test`.
