Drop reading of the flow's final stage on placement 9
=====================================================

The flow's final stage reports 21.04% of drop on VDD and 23.42% on VSS for
placement 9, where sign-off's ir check reads 1.83% and 1.86%. Five
OpenROAD sessions on the final database of placement 9 (``6_final.odb``,
the flow's ``6_final.spef``), run by hand outside the flow and the sign-off
command, looked for the difference. Each fed VDD at 0.63 V (the SS supply
that the flow's report uses) from the net's M9 straps, which are also the
sources that sign-off's ir check uses on this layout.

.. list-table::
   :header-rows: 1

   * - Session
     - Power (total)
     - Worst drop
     - Average drop
   * - Liberty at SS, SDC and SPEF loaded, power from the timer (the flow's way)
     - 614 mW
     - 94.4 mV (14.99%)
     - 11.0 mV
   * - the same, with sign-off's power of each instance set on top
     - 114 mW
     - 97.5 mV (15.47%)
     - 12.2 mV
   * - the same, with sign-off's resistance of each layer as well
     - 114 mW
     - 97.5 mV (15.47%)
     - 12.2 mV
   * - no Liberty, sign-off's power of each instance
     - 114 mW
     - 14.1 mV (2.23%)
     - 1.27 mV
   * - no Liberty, sign-off's power of each instance times 5.386
     - 614 mW
     - 75.8 mV (12.03%)
     - 6.84 mV

The grid is the same in every session, and the drop follows the current in
proportion. The difference is the power. The flow's report draws its
currents from its own power analysis, with the timer's default switching
activity at SS: 614 mW in these sessions and 692 mW in the final stage's
own report, five to six times the 114 mW of sign-off's power check, which
uses the workload's activity at TT. With Liberty loaded, the per-instance
power set on top did not change the drop at all, so the timer's own
figures were used in those sessions.

The remaining gap between 12.03% (sign-off's distribution scaled to 614 mW)
and 14.99% (the timer's distribution) comes from where the default activity
puts the power; it was not looked into further. Sign-off's figure is the
one the specification's limit is judged by.
