# Exercise of the first ECO round's hold step (eco/eco_repair.tcl)
#
# The ECO of the late kit update found no hold miss, so its hold step (slower
# Vt, then delay cells placed in the space of the fill with every cell of the
# start locked) was never called on the design. This probe runs the first
# round on the ECO start with the hold uncertainty of every clock raised to
# IDE_RX_PROBE_HOLD ps (the SDC gives 8) after the round has read its SDC,
# so that paths with less hold than the difference fail. Run it with the first
# round's settings (make -n build/eco/repair1/eco_repair.odb), with this
# script in place of eco/eco_repair.tcl and IDE_RX_ECO_OUT set to a folder
# of its own. The round's own messages give the misses found (FLW-0965),
# the cells added (FLW-0974) and an error if a cell of the start moved
# (FLW-0968); the probe then reports hold at each corner with the raised
# uncertainty. The probe's database is not used by any stage.

set probe_hold $::env(IDE_RX_PROBE_HOLD)
rename read_sdc eco_probe_read_sdc
proc read_sdc {args} {
  eco_probe_read_sdc {*}$args
  set_clock_uncertainty -hold $::probe_hold [all_clocks]
  puts "hold probe: hold uncertainty $::probe_hold ps on [llength [all_clocks]] clocks"
}
source [file join [file dirname [info script]] .. .. eco eco_repair.tcl]

set added [llength [lsearch -all -inline -regexp [split [read [set f [open $out/changes.tsv]]][close $f] \n] {\tadded\t}]]
foreach corner $eco_corners {
  puts "hold probe: $corner hold [format %.1f [worst_slack -min -corner $corner]] ps after the round"
}
puts "hold probe: $added cells added by the round"
