# Setup repair on the legal placement (POST_DETAIL_PLACE_TCL)
#
# Placement 5 ended detailed placement 58.6 ps short at the slow corner, on
# the dispatch's issue choice. The resizer's setup repair on that database
# closed it with 40 resized cells (35 of them a faster threshold voltage) and
# no buffer (run record "Placement 5"). It runs here on the legal placement,
# which is then legalised again.

# Supply pins of cells added so far
global_connect

# Slew
# After routing, eight loads of one 76-load net in the verdict unit read up
# to 321.8 ps of slew at FF against the 320 ps limit, which Vt swaps can't
# mend (run record "Flow of the mended RTL, first run"). The design repair
# here therefore works to a 30% slew margin, twice the stage's own. A
# fanout limit of 32 as well buffered 1,770 nets and left setup at -525.6
# ps on 4,249 endpoints, so there is none.
log_cmd repair_design -slew_margin 30 -cap_margin 15

log_cmd repair_timing -setup -repair_tns 100

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "place_repair: $corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps,\
    TNS [format %.1f [total_negative_slack -max -corner $corner]] ps"
}
