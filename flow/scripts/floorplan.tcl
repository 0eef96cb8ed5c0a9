# Die and core sized from the synthesised netlist, unless DIE_AREA is fixed

if {[env_var_exists_and_non_empty DIE_AREA]} {
  puts "Floorplan: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
  return
}

# Cell and macro area
# Flops are counted as their scan twins, because the scan swap comes right
# after this and the utilisation holds for the floorplan with scan in it.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Die of aspect W:H, with the core inset by the margin on every side. The
# height is solved from (W - 2m)(H - 2m) = core area with W = aspect * H.
set utilisation [expr {$::env(IDE_RX_UTILISATION) / 100.0}]
set aspect $::env(IDE_RX_ASPECT)
set margin $::env(IDE_RX_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilisation}]

set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Height on the row pitch, width on three M7 tracks so that the reserved
# track pattern repeats from both edges.
set height [expr {round($height / 0.27) * 0.27}]
set width [expr {round($aspect * $height / 0.192) * 0.192}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, target utilisation %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * $utilisation}]]
