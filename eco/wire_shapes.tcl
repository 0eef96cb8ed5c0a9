# Shapes of a routed net's wire, for comparing wires apart from their encoding

# Each shape is "LAYER XL YL XH YH" for a segment (with its end extensions)
# or "via NAME X Y", sorted, without repeats.
proc eco_wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$pshape cget -point]
        lappend shapes "via [$via getName] [$point getX] [$point getY]"
      } else {
        lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort -unique $shapes]
}

# Metal boxes of a wire as {LAYER XL YL XH YH SPACING}, where SPACING is the
# spacing of the path's non-default rule on that layer, or 0 for a path laid
# under the default rule (the router's taper at pins). Vias give a box on
# each metal layer.
proc eco_rule_spacing {rule layer} {
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  return [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
}

proc eco_wire_boxes {wire} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    set rule [$path cget -rule]
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        set point [$pshape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] [eco_rule_spacing $rule $layer]]
          }
        }
      } else {
        set layer [$shape getTechLayer]
        lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [eco_rule_spacing $rule $layer]]
      }
    }
  }
  return $boxes
}
