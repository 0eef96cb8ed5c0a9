Placement 3: smaller keystream queues and the fabric select
===========================================================

Placement 3 (commit 6d1cd28) had the composite-field S-box, keystream
queues of four entries with space reserved in the pipelines, three prefetch
entries per key slot and eight registered copies of the fabric data select.
It ran at 8 threads from an empty build folder.

Synthesis gave 170,916 cells (152,927 without buffers and ties), 21,164
flip-flops and 26,882 um2 with the SRAMs. The die came out at
311.040 x 194.400 um.

::

  detailedplace__timing__setup__ws  -169.56
  detailedplace__timing__setup__tns -97465.4
  detailedplace__timing__hold__ws   2.08673
  detailedplace__design__instance__count__stdcell 170660
  detailedplace__design__instance__utilization 0.476963

The ``fab_data`` outputs now meet their budget, and TNS halved. Of the first
1,800 failing endpoints read with placement parasitics at SS, three groups
remain:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst
     - Cause
     - Fix, not yet run
   * - 969, ``u_verdict`` to ``u_buffer``
     - -170 ps
     - A pass verdict at the head starts the release read in the same cycle (to keep the latency at 12), and the buffer's decrypt arbitration, keystream pop and queue head update all wait for that read. 1,111 ps of arrival.
     - Take the keystream entry into the decrypt read stage from registers alone, and retry the stage when a release read takes the bank, so the release read only cancels an SRAM enable.
   * - 148, ``u_core_reset_sync`` to every unit
     - -116 ps
     - One synchronised reset drives about 20,000 synchronous-reset flip-flops through eight buffer levels.
     - A reset register per unit after the synchroniser, placed with its unit.
   * - 189, ``u_dispatch`` to ``u_dispatch``
     - -81 ps
     - The key slot taken by a TLP selects among 18 prefetch entries and comes back to the row 0 key register in one cycle.
     - Register the entry read in the prefetch and use it a cycle later, which the row 0 write allows.

About 320 further endpoints are ``scan_en`` to scan-enable pins. The flow times
``scan_en`` at the core clock in the functional mode, which sign-off does not
(it holds ``scan_en`` at 0 there and times it at 100 MHz in the shift mode),
so these paths will be timed at the shift period in the flow.

The floorplan and scan check passed on this run's global placement: 47.86%
utilisation, aspect 1.6000, four facing SRAM pairs with 16 um channels, 1,620
M7 blockages on tracks 3k+2, 16 chains of 1,312 or 1,313 flip-flops and one of
76. SLVT cells were 245 of 164,000 (0.15%). The 5% bound on placed timing
(-50 ps) is missed by 120 ps, so the trial netlist is not closed.
