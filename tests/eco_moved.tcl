# A bad input for scripts/check_eco.tcl: the database IDE_RX_ECO_ODB with one
# cell that the ECO kept moved by one site, written to IDE_RX_BAD_ODB. The
# check must fail on it (runs/eco_11.rst):
#   IDE_RX_ECO_ODB=ECO.odb IDE_RX_BAD_ODB=bad.odb openroad -exit tests/eco_moved.tcl
#   IDE_RX_ECO_ODB=bad.odb ... scripts/check_eco.tcl

read_db $::env(IDE_RX_ECO_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [string match BUF* [$master getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "moved [$inst getName] ([$master getName]) from $x $y by one site"
    break
  }
}
write_db $::env(IDE_RX_BAD_ODB)
