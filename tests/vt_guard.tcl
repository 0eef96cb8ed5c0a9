# The Vt-swap guard of the repair after routing passes a Vt swap and fails
# a resized and a moved cell (openroad -exit tests/vt_guard.tcl).

set L $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $L/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $L/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip guard]
foreach {name master x} {a BUFx2_ASAP7_75t_R 0 b INVx2_ASAP7_75t_L 2000} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
}
source [file join [file dirname [info script]] .. flow scripts vt_repair.tcl]
set ::vt_dont_use {}
set before [vt_placed_cells]
[$block findInst a] swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
puts "good case: [vt_check_changes $before]"
set before [vt_placed_cells]
[$block findInst b] swapMaster [$db findMaster INVx3_ASAP7_75t_L]
if {[catch {vt_check_changes $before} message]} { puts "bad case fails: $message" } else { puts "bad case passed" }
set before [vt_placed_cells]
[$block findInst a] setLocation 540 0
if {[catch {vt_check_changes $before} message]} { puts "moved case fails: $message" } else { puts "moved case passed" }
exit
