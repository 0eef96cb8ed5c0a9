# SRAM band: four facing pairs along the north core edge, slice 0 in the west

source $::env(IDE_RX_FLOW_DIR)/scripts/geometry.tcl

set block [ord::get_db_block]
set master [sram_master]

set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 903 "expected 8 instances of fakeram_256x64, found [llength $macros]"
}

# Bank 0 faces east (MY) and bank 1 faces west (R0), so both pin edges
# border the channel in the middle of the pair.
foreach pair [sram_pairs] {
  set slice [dict get $pair slice]
  foreach bank {0 1} side {west east} orientation {MY R0} {
    set pattern "*u_sram_bank${bank}_slice${slice}/u_macro"
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 904 "expected one SRAM matching $pattern, found [llength $found]"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] \
      -location [list [dict get $pair $side] [dict get $pair y]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
