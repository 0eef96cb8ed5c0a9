# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, while M5, where the trunks
# run, has 19.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree while it is built. On their own macro
# tree they would be clocked well ahead of the flops, so POST_CTS_TCL hangs
# them on the register tree instead.
set ::ide_rx_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::ide_rx_sram_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $::ide_rx_sram_clocks] SRAM clock pins held back"
