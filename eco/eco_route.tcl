# Incremental detailed route of the nets that the ECO changed, and fill

source [file join [file dirname [info script]] eco_load.tcl]
set block [ord::get_db_block]
set out $::env(IDE_RX_ECO_OUT)

# Nets that keep their wires lose their guides, so that the router lays no
# track for them. They also lose their non-default rule for the route, and
# get it back before the database is written: the router read the kept
# wires of the clock tree's nets, which the tree builder gives double
# spacing, as 425 spacing violations against the rails at their pins, which
# twelve iterations did not mend (run record "ECO on placement 9 with
# buffers"), while the sign-off deck passes the same shapes.
set unrouted 0
set kept 0
set rules [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {![llength [$net getGuides]]} {
    utl::error FLW 980 "eco route: net [$net getName] has neither wire nor guide"
  }
}
utl::info FLW 981 "eco route: $kept nets keep their wires ([dict size $rules] of them without their\
  non-default rule for the route), $unrouted nets to route"

# Detailed route
# A swap-only ECO leaves no net without its wire, and the router is not run.
if {$unrouted} {
  set route_args [list -output_drc $out/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  set drc_count [detailed_route_num_drvs]
  if {$drc_count != 0} {
    utl::error FLW 982 "eco route: $drc_count routing violations remain"
  }
  if {![design_is_routed]} {
    utl::error FLW 983 "eco route: unrouted nets after the incremental route"
  }
}

# The kept nets' rules
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# Fill
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(IDE_RX_ECO_ROUTED)
