Flow of main's RTL with the ranked refills
==========================================

``make gds`` ran three times in one working session from an empty build
folder at 8 threads, each on a newer RTL, and was stopped each time once
its result was known. None reached detailed routing.

First run: RTL of b28c38b
-------------------------

The flow had two new steps for the sign-off misses of the last routed
layout (run record "Flow of the mended RTL, first run"). After detailed
placement, a design repair splits high-fanout nets and works to a wider slew
margin, for the slew of 321.8 ps at FF on a 76-load net. From the tree stage
to global route, a hold uncertainty of 15 ps on the SRAM clock pins holds
the SRAM inputs to more hold than the flow's 10 ps, for the -3.1 ps at FF on
two write-data pins. Synthesis took 12 minutes.

With a fanout limit of 32 loads, the design repair buffered 1,770 nets and
left setup far off, so the run was stopped there::

  [INFO RSZ-0035] Found 1424 fanout violations.
  [INFO RSZ-0038] Inserted 3622 buffers in 1770 nets.
  0* | ... | -525.614 | -57389.5 | ... | 4249 | u_dispatch/group_block0\[27\]$_DFFE_PP_/D

Without the limit, at a 30% slew margin (51b4b2c), detailed placement was
redone alone. The repair inserted 778 buffers in 413 nets, and the stage
ended at -16.7 ps of setup at SS (TNS -131.1 ps). The tree stage moved
1,231 registers more than 24 um from their leaf to 606 twins and clocked
each SRAM from a buffer at its pin. Its setup repair started at -609.0 ps
on 1,459 endpoints and stalled at -231.4 ps on one pin after 1,480
iterations::

  1480* | ... | -231.373 | -40255.1 | -8262.4 | 1459 | u_gate_prefetch/u_cell/ENA

On the placed database with ideal clocks, the 400 worst paths to the
prefetch's clock gate all ran from the dispatch's job queues through the
issue's block 1 ready into the gate's enable (896.4 ps, slack +9.0 ps). The
gate sits near the root, so after the tree its clock arrives some 240 ps
before that of the registers that launch the path. 8f2cc71 gave the enable
the issue's quiet flag in place of the ready, and the run was stopped.

Second run: RTL of 340c5ce
--------------------------

This RTL adds the ranked refills and the head-entry rule. Synthesis gave
27,383 um2 of cells, detailed placement ended at -7.0 ps at SS (TNS -108.0
ps), and the tree stage moved 415 registers to 211 twins, with the port
registers from -19.4 to +40.4 ps about a mean insertion of 376.2 ps. Its
repair again stalled at the prefetch's clock gate, now at -277.2 ps::

  420* | ... | -277.247 | -23734.3 | -37736.7 | 1425 | u_gate_prefetch/u_cell/ENA

With ideal clocks the worst path ran from a key slot's invocation counter
in the register block through the ranked refill choice into the enable
(852.7 ps, slack +60.5 ps), and each of the 2,667 worst paths to the pin
went through the refill choice, with up to 231 ps of slack. A gate near
the root leaves its enable about 340 ps less than a register has, and the
enable needs the choice. 8611bda therefore removes the prefetch's unit gate:
its control registers run on the free clock, and the
stored blocks keep their own gates.

Third run: RTL of ec66dea
-------------------------

This RTL adds the claim of a block 1 in flight and the early block 1
refill for group openers, and has no unit gate in the prefetch. The run
started at 02:03. Synthesis gave 27,471 um2 of cells, and the floorplan
check on the timing-driven placement read::

  PASS utilisation: 48.84% of 59879 um2 core in 2_1_floorplan.odb (target 48 +/- 1)
  PASS clock_gates: 66 ICG cells, the unit gates of the RTL and the prefetch block gates among them

``signoff run --early`` on that placement passed every check that it runs.
The design repair after detailed placement inserted 172 buffers in 94 nets,
and the stage ended at -6.6 ps of setup at SS (TNS -71.3 ps). The tree stage
moved 309 registers to 136 twins, and the port registers came to -19.3 to
+51.1 ps about a mean insertion of 346.8 ps at SS, against 376.2 ps with the
unit gate. Its setup repair started at -245.4 ps on 1,393 endpoints, now at
the enables of the prefetch's own block gates, and closed after about 20
minutes with 140 buffers, 1,121 resized cells and 8 clones. Its hold repair
then inserted 1,115 buffers, and both ended on the flow's reading::

  0*    | ... | -245.403 | -7351.6 | -60450.7 | 1393 | u_prefetch/g_block0\[15\].u_gate_block0/u_cell/ENA
  final | ... |    0.023 |     0.0 |      0.0 |    0 | u_verdict/hold_value\[71\]$_DFFE_PP_/D
  final | ... | hold 10.002 | 0.000 | u_buffer/u_sram_bank0_slice2/u_macro/wd_in[12]

The SRAM inputs thus hold 25 ps in the flow's view, with the 15 ps of
uncertainty on their clock pins. A block gate drives the 128 flip-flops of one stored block through a
subtree of its own, so its clock arrives before theirs, and its enable is
the AES result's tag compare (a hit on the entry while it is in flight).
The repair closed these paths, with little to spare.

Global routing ended with no overflow after 21 of its 30 extra
iterations, in 12 minutes::

  M2              912650        569717           62.42%             0 /  0 /  0
  M3             1591806        823136           51.71%             0 /  0 /  0
  M4             1483825        704377           47.47%             0 /  0 /  0
  Total          7312849       2560086           35.01%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1844077 um

Its design repair on the global routes was running when that working
session ended.

Third run, continued from global route
--------------------------------------

The next session started ``make gds`` again in the same build folder, so
the global route stage ran once more from the tree stage's database
(stage 1 h 28 min, peak 6.1 GB). Its route equals the one above. The design
repair on the global routes then buffered 79 nets for slew and 4 for
capacitance (169 buffers, 236 s), and the timing repair took 52 minutes.
Setup started at -133.8 ps on 1,659 endpoints and hung at -34.3 ps on the
GHASH multiplier's partial products for about 1,000 iterations while the
total fell. Hold then started at -128.1 ps on scan inputs of the prefetch's
stored blocks, whose clock comes through their block gates::

  0*    | ... | -133.786 | -8885.0 | -47766.5 | 1659 | u_verdict/hold_value\[3\]$_DFFE_PP_/D
  990*  | ... |  -35.013 | -5864.3 | -18144.7 | 1659 | u_ghash/multiply/gen_product\[6\].partial\[40\]$_DFF_P_/D
  final | ... |    0.040 |     0.0 |      0.0 |    0 | u_aes_pipe_0/slot_block\[1\]\[77\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 2176 instances: 250 up, 0 up match, 0 down, 1926 VT
  [INFO RSZ-0046] Found 423 endpoints with hold violations.
  0     | ... | -128.108 | -2237.177 | u_prefetch/g_block0[9].value[43]$_DFF_P_/SI
  final | ... |   10.022 |     0.000 | u_prefetch/g_block0[21].value[61]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 926 hold buffers.

The stage thus ended with setup and hold met on the flow's reading of the
global routes, and no antenna violation.

Detailed routing started at 05:36 at 14 threads, with nothing else heavy
on the machine but a function run of the sign-off command at 2 threads for
its first hour. The router's passes took far longer than on placement 9
(86 minutes in all there), and its memory peaked at 47.7 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations after it
     - Placement 9
   * - 0
     - 54.5
     - 51,379
     - 49,576
   * - 1
     - 72.7
     - 6,417
     - 6,953
   * - 2
     - 51.6
     - 4,199
     - 4,608
   * - 3
     - 26.4
     - 70
     - 125
   * - 4
     - 5.5
     - 7
     - 2
   * - 5
     - 2.2
     - 7
     - 0
   * - 6 (stubborn tiles)
     - 11.1
     - 0
     -

The seven violations left after the fourth and fifth passes were three
metal spacings on M3, three end-of-line keep-outs and one short on M2, and
the pass on stubborn tiles cleared them. The router took 3 h 44 min and the
stage 3 h 58 min. The wires came to 1,487,067 um on M2 to M7 (M7 1,697 um)
with about 2.18 million vias.

The repair after routing (``flow/scripts/route_repair.tcl``) read the
extracted route and swapped Vt only::

  route repair, before: slow setup WNS -26.5 ps, TNS -540.9 ps, hold WNS 30.5 ps, TNS 0.0 ps
  route repair, before: fast setup WNS 169.4 ps, TNS 0.0 ps, hold WNS -0.5 ps, TNS -0.7 ps
  route repair: 24261 clock pins, worst slew 39.1 ps at TT, 0 over 60 ps
  route repair: clk_core port registers at SS from -24.1 to 93.3 ps about the mean of 328.7 ps
  vt repair: 152 cells on paths under 10.0 ps of hold kept out of setup swaps, 9 endpoints under 5.0 ps, 9 cells to a slower Vt
  vt repair: 15 drivers over 288 ps, 14 to SLVT, 65 pins over 320 ps left (204 over 288 ps)
  vt repair: 2129 cells to SLVT for setup, WNS 10.1 ps, 0 endpoints under 0 ps
  route repair, after: slow setup WNS 10.1 ps, TNS 0.0 ps

So on the flow's reading, setup at SS is met after the swaps, the clock
pins meet 60 ps at TT, and the clock slew of the last routed layout is
mended. Three misses remain for sign-off to judge: 65 pins over the
320 ps slew limit that Vt swaps can't mend, a hold of -0.5 ps at FF before
the swaps (after them not yet read), and the port registers, which spread to
+93.3 ps about the mean arrival against 50 (+51.1 ps at the tree stage).
The run was stopped at the end of the working session while the swaps
were being applied to the routed database, so the final stage, the GDS,
sign-off and the late kit update ECO did not run on it. The next step is
the repair after routing again, then the final stage and sign-off; the
slew and port register misses need buffers and leaf moves, which the
closure steps (``make close``) make on a routed database.
