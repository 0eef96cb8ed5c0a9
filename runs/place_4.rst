Placement 4: buffer arbitration and the prefetch read
=====================================================

Placement 4 (commit b50bbc7) took the release read off the buffer's keystream
queues, registered the prefetch's block 0 read and meant to release the core
reset through one register per unit. It ran at 8 threads from an empty build
folder and was stopped after detailed placement.

::

  detailedplace__timing__setup__ws  -237.236
  detailedplace__timing__setup__tns -183262
  detailedplace__design__instance__count__stdcell 171923
  detailedplace__design__instance__area__stdcell  22854.7

The two fixed paths behaved as planned. With placement parasitics at SS
(``scripts/timing_report.tcl``), the verdict to buffer paths fell from 969
endpoints at -170 ps to 61 at -88 ps, now ending at the SRAM write enable
(the release read itself), and the dispatch's row 0 key left the list.

.. list-table::
   :header-rows: 1

   * - Paths
     - Placement 3
     - Placement 4
   * - ``u_verdict`` to ``u_buffer``
     - 969, -170 ps
     - 61, -88 ps
   * - ``u_dispatch`` to ``u_dispatch``
     - 189, -81 ps
     - 25, -30 ps
   * - ``u_core_reset_sync`` to any unit
     - 184, -116 ps
     - 3, -4 ps
   * - ``u_steer`` to ``u_regs``
     - not failing
     - 2,080, -237 ps

Two things went wrong. The netlist held one reset copy, not ten, and the
fabric data select had one copy, not eight: synthesis merges equal flip-flops
inside a module. The copies are now instances of one-flop modules. And 2,080
key store endpoints failed: the dispatch's slot decision of the current cycle
held a key store write combinationally, through the write strobe that fans out
to every key register. A key store write now claims its slot a cycle before it
lands, so the hold is taken from registers (specification, Register port and
resets; interface, Key slots). Both fixes are in placement 5.
