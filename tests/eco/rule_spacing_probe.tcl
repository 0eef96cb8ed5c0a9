# Bad input for the rule-spacing check of scripts/check_eco.tcl
#   IDE_RX_ECO_START=build/eco/start/6_final.odb IDE_RX_PROBE_ODB=/tmp/probe.odb \
#     openroad -exit -no_splash -threads 1 tests/eco/rule_spacing_probe.tcl
# then run scripts/check_eco.tcl with IDE_RX_ECO_ODB=/tmp/probe.odb, which must fail.
#
# It adds one new net with a single wire 16 nm from a clock segment that
# carries the tree's rule (64 nm of spacing on that layer).

source [file join [file dirname [info script]] .. .. eco wire_shapes.tcl]
read_db $::env(IDE_RX_ECO_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A long ruled segment of the core clock on M4 to M6
set clock [$block findNet clk_core]
foreach box [eco_wire_boxes [$clock getWire]] {
  lassign $box layer xl yl xh yh spacing
  if {$spacing && $layer in {M4 M5 M6} && $xh - $xl > 2000} {
    break
  }
}
puts "ruled segment: $box"

# The probe, 16 nm above it
set net [odb::dbNet_create $block eco_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer $layer] ROUTED
set y [expr {$yh + 16 + 16}]
$encoder addPoint [expr {$xl + 200}] $y
$encoder addPoint [expr {$xl + 1000}] $y
$encoder end
write_db $::env(IDE_RX_PROBE_ODB)
