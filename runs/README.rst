Runs
====

Every run is the flow of this repository from an empty build folder, with
placement parasitics and ideal clocks at SS, read after detailed placement.
No run has reached clock tree synthesis or routing yet, so overflow and DRC
counts are not available.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
   * - place_1
     - 5174e50
     - detailed placement
     - 204,076
     - 26,031
     - -275.5
     - -207.0
     - 1.8
     - not routed
     - not routed
   * - place_2
     - 02ceeb4
     - detailed placement
     - 189,469
     - 24,891
     - -214.4
     - -193.2
     - 4.2
     - not routed
     - not routed
   * - place_3
     - 6d1cd28
     - detailed placement
     - 170,660
     - 22,704
     - -169.6
     - -97.5
     - 2.1
     - not routed
     - not routed

Each run has its record here, titled by the run. The picture of
placement 3 is ``place_3.png``.
