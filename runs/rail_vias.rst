Rail via pitch trial
====================

Detailed routing of placements 5 and 6 needed about 80 GB (47 GB of memory
and the rest in swap). The run record "Placement 5" found about 40% of the
router's memory growth in the V1 arrays that join the M1 and M2 rails along
their whole length. We tried a cut pitch on that connection
(``add_pdn_connect -layers {M1 M2} -cut_pitch``) and judged it by the static
drop before routing anything.

Each trial took placement 6's placed database, removed its grid and M7
blockages, built the grid again from ``flow/scripts/pdn.tcl`` with the pitch
changed, and ran OpenROAD's ``analyze_power_grid`` on both rails with TT
Liberty and a uniform activity of 0.2 (85.7 mW in all, against 112.4 mW of
the workload at sign-off). The model is OpenROAD's, fed over the whole top
layer, so the figures compare the trials with each other and not with
sign-off's drop.

.. list-table::
   :header-rows: 1

   * - M1 to M2 cut pitch
     - V1 cuts on the rails
     - Worst drop VDD
     - Worst drop VSS
   * - none (the router's arrays, about 36 nm)
     - 5,458,936
     - 3.42%
     - 3.80%
   * - 0.108 um
     - 1,820,192
     - 4.39%
     - 4.11%
   * - 0.27 um
     - 728,712
     - 4.52%
     - 4.48%
   * - 0.54 um
     - 364,960
     - 4.84%
     - 4.69%

Every rail keeps its vias at every pitch (1,536 arrays, one for each rail
segment between the SRAM halos, in all four grids), so the rise is not a
lost connection. The worst cells are clock drivers and clock gates (for
example ``u_gate_keys/u_cell``), which draw their current from a few
microns of M1 rail, and a third of the cuts under them already adds about
a point of drop. Sign-off read 2.87% on VSS with the full arrays, so a pitch
that the drop allows would need a denser grid above M2 near the clock
drivers, which we have not tried. The grid keeps its full arrays, and
detailed routing keeps its swap.
