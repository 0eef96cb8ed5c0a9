Placement 2: composite-field S-box
==================================

The second run (commit 02ceeb4) changed only the S-box, from the 256-entry
table to the composite-field form, on the same floorplan scripts and 4
threads.

Synthesis fell from 204,293 to 189,525 cells and from 29,892 to 28,851 um2,
less than the S-box alone promised (about 24,000 cells), because the
hierarchy keeps every S-box as its own module and the speed script buffers
its outputs. The AES paths still had slack, so the slower S-box cost nothing:

::

  detailedplace__timing__setup__ws  -214.356
  detailedplace__timing__setup__tns -193188
  detailedplace__timing__hold__ws   4.15245
  detailedplace__timing__drv__setup_violation_count 2681

The worst paths were those of placement 1, from the dispatch through the
release into the buffer's keystream queues, and the ``fab_data`` outputs.
Both are changed for placement 3.
