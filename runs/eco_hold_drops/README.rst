Hold drops of the ECO
=====================

Each file lists, for one mode and corner, every endpoint whose hold fell by
more than 1 ps from the ECO start (with the patched kit) to the routed ECO,
with the ECO's changes on its worst hold path and on that path's nets. The
files were written by ``eco/eco_timing.tcl`` (``make eco-time-routed``) in
the working build of run record "ECO route that keeps the clock wires";
endpoints that hold 150 ps or more after the ECO are not listed.
