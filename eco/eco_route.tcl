# Incremental detailed route of the nets that the ECO changed, and fill

source [file join [file dirname [info script]] eco_load.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(IDE_RX_ECO_OUT)

# Nets that keep their wires lose their guides, so that the router lays no
# track for them and cannot rip them up.
#
# Clock nets and nets with a non-default rule
# The tree builder gives its nets a non-default rule (double spacing), and
# the router tapers each such net to the default rule within a few tracks of
# every pin; the database records the taper as wire paths without the rule.
# The router reads a kept wire back without its taper, so it judged the kept
# pin-access shapes of the clock nets at double spacing (425 violations
# against the rails at clock buffer inputs, which twelve iterations did not
# mend; run record "ECO route that keeps the clock wires"). The taper lies
# on the lowest layers only (M1 to M3 on placement 9). For the route, each
# rule that a kept net carries therefore keeps its spacing on the layers
# where no kept net has a tapered path, and reads the default spacing on
# the layers with a taper; the router then keeps the routed nets at the
# rule's spacing from the clock segments on the upper layers. The rules get
# their own spacing back after the route. Since the router writes back
# every wire it has read, the wire of each clock or rule net is detached
# for the route, the router gets a copy, and after the route the original
# is put back, byte for byte, rule records included, once the copy is found
# to have the same shapes. The router never rips up a kept net (it has no
# guides), so a copy with other shapes stops the step.
source [file join [file dirname [info script]] wire_shapes.tcl]

set unrouted 0
set kept 0
set rules [dict create]
set taper_layers [dict create]
set originals [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] eq "CLOCK" || $rule ne "NULL"} {
      set original [$net getWire]
      $original detach
      set copy [odb::dbWire_create $net]
      $copy append $original
      dict set originals [$net getName] $original
    }
    if {$rule ne "NULL"} {
      dict set rules [$rule getName] $rule
      foreach box [eco_wire_boxes $original] {
        if {![lindex $box 5]} {
          dict set taper_layers [lindex $box 0] 1
        }
      }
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
set relaxed {}
dict for {name rule} $rules {
  foreach layer [dict keys $taper_layers] {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    if {$layer_rule ne "NULL"} {
      lappend relaxed $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [[$tech findLayer $layer] getSpacing]
    }
  }
}
utl::info FLW 981 "eco route: $kept nets keep their wires ([dict size $originals] clock or rule nets\
  set aside), $unrouted nets to route; [dict size $rules] non-default rules read with the default spacing\
  on the tapered layers [lsort [dict keys $taper_layers]]"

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

# The kept clock and rule nets' own wires and rules
set relaid {}
dict for {name original} $originals {
  set net [$block findNet $name]
  set routed [$net getWire]
  if {$routed eq "NULL" || [eco_wire_shapes $routed] ne [eco_wire_shapes $original]} {
    lappend relaid $name
    continue
  }
  odb::dbWire_destroy $routed
  $original attach $net
}
if {[llength $relaid]} {
  utl::error FLW 984 "eco route: the router changed the shapes of [llength $relaid] kept clock or rule nets\
    (for example [lrange $relaid 0 4])"
}
foreach {layer_rule spacing} $relaxed {
  $layer_rule setSpacing $spacing
}
utl::info FLW 985 "eco route: [dict size $originals] clock and rule nets have their own wires again,\
  [dict size $rules] non-default rules their own spacing"

# Fill
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(IDE_RX_ECO_ROUTED)
