# Banned-master swap and repair with the new capacitance, up to the incremental global route

source [file join [file dirname [info script]] eco_load.tcl]
set block [ord::get_db_block]
set out $::env(IDE_RX_ECO_OUT)

# Every cell but fill and taps, with its master and place
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc banned_instances {banned} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
      dict lappend found $master $inst
    }
  }
  return $found
}

# Loads of nets over the slew limit
# Where a net's driver is already in SLVT, the slew at its far loads comes
# from the wire (placement 9: 10.9 ps at the driver, 320.6 ps at the last
# load), and the loads' input capacitance is the only lever left to a swap.
# Each load of a net with a pin over 320 ps moves to the Vt whose input pin
# has the least capacitance at every corner of the session (RVT in this
# kit), where its own setup slack stays above the setup margin by 15 ps,
# and then stays out of the setup swaps, which come after this step.
proc eco_min_cap_vt {master_name pin_name} {
  set best ""
  set best_cap 1e9
  foreach vt {R L SL} {
    set master [vt_master $master_name $vt]
    if {$master eq "NULL"} {
      continue
    }
    set cap 0
    foreach lib_pin [get_lib_pins -quiet */[$master getName]/$pin_name] {
      set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
    }
    if {$cap > 0 && $cap < $best_cap} {
      set best $vt
      set best_cap $cap
    }
  }
  return $best
}

proc eco_repair_loads {setup_margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [vt_escaped $name]]
      if {[llength $pin]} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set swapped 0
  set kept 0
  dict for {name net} $nets {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$pin instance]
      set master [vt_master_name $inst]
      set vt [eco_min_cap_vt $master [get_property $pin lib_pin_name]]
      if {$vt eq "" || $vt eq [vt_of $master]} {
        continue
      }
      # Slack by path search: get_property slack_max ahead of replace_cell
      # left the session's worst slack stale (-1679.3 ps read after the
      # setup swaps, +10.3 ps in a fresh session).
      set slack 1e9
      foreach out [get_pins -of_objects $inst -filter "direction==output"] {
        foreach path [find_timing_paths -path_delay max -through $out -group_path_count 1] {
          set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
        }
      }
      if {$slack <= $setup_margin + 15} {
        incr kept
        continue
      }
      if {[vt_swap $inst $vt]} {
        incr swapped
        dict set ::vt_hold_cells [get_full_name $inst] 1
      }
    }
  }
  utl::info FLW 978 "eco: [dict size $nets] nets over 320 ps, $swapped loads to the Vt of least input\
    capacitance, $kept kept for setup, [sta::max_slew_violation_count] pins over 320 ps left"
  return $swapped
}

proc report_slack {label} {
  foreach corner $::eco_corners {
    utl::info FLW 970 "eco, $label: $corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps,\
      TNS [format %.1f [total_negative_slack -max -corner $corner]] ps, hold WNS\
      [format %.1f [worst_slack -min -corner $corner]] ps, TNS\
      [format %.1f [total_negative_slack -min -corner $corner]] ps"
  }
}

set cells_before [placed_cells]
set nets_before [net_pins]

# Swaps only, or cells added and resized
# With IDE_RX_ECO_SWAP_ONLY=1 the round changes only masters of the same
# footprint (Vt swaps), so that every wire stays and no route is needed; the
# later rounds run so. With IDE_RX_ECO_SWAP_ONLY=0 (the first round by
# default) the resizer may also add buffers and resize drivers for slew, which
# go into filler space, and their nets are routed again by the incremental
# route.
set swap_only [expr {![info exists ::env(IDE_RX_ECO_SWAP_ONLY)] || $::env(IDE_RX_ECO_SWAP_ONLY)}]
if {!$swap_only} {
  remove_fillers
}

# Banned masters
# Each is swapped for the allowed master of the same function and Vt with the
# smallest drive, as make kit-update lists it for SS.
set banned [dict create]
set table [open $kit/banned.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] corner master substitute reason
  if {$corner eq "SS"} {
    dict set banned $master $substitute
  }
}
close $table

set found [banned_instances $banned]
set swapped 0
dict for {master instances} $found {
  utl::info FLW 971 "eco: [llength $instances] instances of $master, swapped to [dict get $banned $master]"
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster [dict get $banned $master]]
  if {$swap_only && ([$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight])} {
    utl::error FLW 976 "eco: $master and [dict get $banned $master] differ in size, so the swap needs a route (IDE_RX_ECO_SWAP_ONLY=0)"
  }
  set substitute [get_lib_cells */[dict get $banned $master]]
  foreach inst $instances {
    replace_cell [get_cells [$inst getName]] $substitute
    incr swapped
  }
}
utl::info FLW 972 "eco: $swapped banned instances swapped"
set left [banned_instances $banned]
if {[dict size $left]} {
  utl::error FLW 973 "eco: banned instances remain after the swap: [dict keys $left]"
}

# Parasitics
# Every net is estimated from placement first, and read_spef then puts the
# start's wires, extracted with the patched rules, on every routed net. A net
# that the repair changes loses its extracted wires, and the resizer
# estimates it again from placement. Without the estimate it would read that
# net without wire, and slew and hold fixes would look better than they are.
# The estimate comes after every edit outside the resizer (fill removal and
# the swap), which would otherwise stop the repair with EST-0104.
estimate_parasitics -placement
foreach corner $eco_corners {
  read_spef -corner $corner $::env(IDE_RX_ECO_SPEF)
}

# Constraints
# The first round reads the functional SDC as the flow does, with scan_en
# free, so that hold on the shift paths is repaired in the same pass, at SS
# and FF together. The later rounds read it as sign-off does, one corner a
# session (IDE_RX_ECO_SIGNOFF_MODE=func, IDE_RX_ECO_CORNERS), because with
# both corners loaded the port budgets count from another reference
# register: the hold of scan_in[15] at FF read +5.1 ps with both corners and
# -11.8 ps with FF alone.
if {[info exists ::env(IDE_RX_ECO_SIGNOFF_MODE)] && $::env(IDE_RX_ECO_SIGNOFF_MODE) ne ""} {
  set ::env(SIGNOFF_MODE) $::env(IDE_RX_ECO_SIGNOFF_MODE)
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
}
set ::clock_tree_built 1
read_sdc $repo/flow/constraints/ide_rx_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(IDE_RX_ECO_DONT_USE)
report_slack "before the repair"

# Slew, then setup
# Slew is repaired to 288 ps, 10% under the limit, as in the block's repair.
# Drivers of nets over it go to SLVT first, which keeps every wire. Where a
# net stays over it, repair_design buffers it or resizes its driver (not in a
# swap-only round). After repair_design the timer no longer reads the
# extracted parasitics everywhere, even where it changed nothing (a database
# made with the first round's steps read -17.9 ps of hold at FF before it and
# +5.0 ps after it), so only the first round (IDE_RX_ECO_DESIGN=1) runs it,
# and the later rounds read a new extraction. On a net with a pin still over
# 320 ps, the loads move to the Vt of least input capacitance. Setup is then
# repaired by Vt swaps to a margin (ps), since the placement estimate of a
# changed net can be shorter than its route will be.
#
# Vt swaps happen only while no incremental global route is open: with one
# open, the global router took the wires off every net of a swapped cell
# (3,303 nets in a trial on placement 9, run record "ECO on placement 9 with
# buffers"). So a round that runs repair_design swaps before it and opens the
# incremental route around it alone, and the later, swap-only rounds repair
# setup.
set repair_design [expr {![info exists ::env(IDE_RX_ECO_DESIGN)] || $::env(IDE_RX_ECO_DESIGN)}]
set setup_margin [expr {[info exists ::env(IDE_RX_ECO_SETUP_MARGIN)] ? $::env(IDE_RX_ECO_SETUP_MARGIN) : 10}]
source $repo/flow/scripts/vt_repair.tcl
set ::vt_dont_use [concat $::env(IDE_RX_ECO_DONT_USE) [dict keys $banned]]

# Hold guard
# As in the block's repair after routing, cells on paths that hold less than
# the guard (ps) stay out of the setup swaps. A round loads one or two
# corners, so it also keeps out the cells that earlier rounds found at
# theirs (IDE_RX_ECO_HOLD_GUARD_FROM lists their files), and writes its own
# list for the rounds after it. On a path that fails hold, each data cell
# moves one Vt slower where its setup allows; the first round may also add
# delay cells after repair_design (below).
set hold_guard [expr {[info exists ::env(IDE_RX_ECO_HOLD_GUARD)] ? $::env(IDE_RX_ECO_HOLD_GUARD) : 10}]
set inherited 0
foreach file [expr {[info exists ::env(IDE_RX_ECO_HOLD_GUARD_FROM)] ? $::env(IDE_RX_ECO_HOLD_GUARD_FROM) : {}}] {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne "" && ![dict exists $::vt_hold_cells $name]} {
      dict set ::vt_hold_cells $name 1
      incr inherited
    }
  }
  close $channel
}
vt_repair_hold $hold_guard 0 $setup_margin
utl::info FLW 966 "eco: [dict size $::vt_hold_cells] cells kept out of setup swaps, $inherited of them from\
  earlier rounds"
set guard_list [open $out/hold_guard.txt w]
puts $guard_list [join [lsort [dict keys $::vt_hold_cells]] \n]
close $guard_list

vt_repair_slew 10
if {$repair_design && !$swap_only} {
  # Clock pin slew
  # With IDE_RX_ECO_CLOCK_SLEW set (ps, at TT, which the round must load),
  # a leaf net with a clock pin over it splits. That pin, and the registers
  # in its quadrant about the leaf buffer at least half as far from it,
  # move to a twin of the buffer that is fed from the same net and placed at
  # their centre. A leaf left without loads (an SRAM's own) is removed. The
  # builder can spread a gated leaf over 40 um, and after routing the far
  # registers read up to 91.8 ps (run record "Flow of the mended RTL, first
  # run").
  set split_nets 0
  set split_registers 0
  if {[info exists ::env(IDE_RX_ECO_CLOCK_SLEW)] && $::env(IDE_RX_ECO_CLOCK_SLEW) ne ""} {
    set clock_limit $::env(IDE_RX_ECO_CLOCK_SLEW)
    set typ_scene [sta::find_scene typ]
    set slow_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      if {$vertex eq ""} {
        continue
      }
      set slew [expr {max([$vertex slew_scenes_string rise [list $typ_scene] max 0 3],\
                          [$vertex slew_scenes_string fall [list $typ_scene] max 0 3])}]
      if {$slew > $clock_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_pins [[$iterm getNet] getName] $iterm
        utl::info FLW 963 "eco: clock pin [get_full_name $pin] at [format %.1f $slew] ps at TT"
      }
    }
    dict for {net_name iterms} $slow_pins {
      set net [$block findNet $net_name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::warn FLW 962 "eco: clock net $net_name has no buffer driver, not split"
        continue
      }
      lassign [[$driver findITerm Y] getAvgXY] found bx by
      set reach [dict create]
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set quadrant "[expr {$x > $bx}][expr {$y > $by}]"
        set half [expr {(abs($x - $bx) + abs($y - $by)) / 2}]
        if {![dict exists $reach $quadrant] || $half < [dict get $reach $quadrant]} {
          dict set reach $quadrant $half
        }
      }
      set groups [dict create]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ([lsearch -exact $iterms $iterm] < 0
            && ([[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]))} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set quadrant "[expr {$x > $bx}][expr {$y > $by}]"
        if {[dict exists $reach $quadrant] && abs($x - $bx) + abs($y - $by) >= [dict get $reach $quadrant]} {
          dict lappend groups $quadrant $iterm
        }
      }
      dict for {quadrant members} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
        incr split_nets
        set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$split_nets"]
        set split_net [odb::dbNet_create $block "clknet_split_$split_nets"]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $split_net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $split_net
          incr split_registers
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
      }
      # A leaf left without loads, such as an SRAM's own buffer, goes.
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
    global_connect
    utl::info FLW 961 "eco: [dict size $slow_pins] leaf nets with clock pins over $clock_limit ps at TT,\
      $split_registers registers moved to $split_nets twins of their leaf buffers"
  }

  # Scan chain heads
  # With IDE_RX_ECO_PORT_SKEW set (ps, at SS, which the round must load), a
  # chain whose head is clocked later than that after the mean gets a new
  # head (eco/chain_heads.tcl).
  if {[info exists ::env(IDE_RX_ECO_PORT_SKEW)] && $::env(IDE_RX_ECO_PORT_SKEW) ne ""} {
    source [file join [file dirname [info script]] chain_heads.tcl]
    eco_chain_heads $::env(IDE_RX_ECO_PORT_SKEW)
  }

  # The swaps were made outside the resizer, which would stop repair_design
  # with EST-0104, so the parasitics are read again first.
  proc eco_read_parasitics {} {
    estimate_parasitics -placement
    foreach corner $::eco_corners {
      read_spef -corner $corner $::env(IDE_RX_ECO_SPEF)
    }
  }
  eco_read_parasitics
  source $repo/flow/scripts/fastroute.tcl
  global_route -start_incremental
  # Hold misses that the slew swaps made get delay cells, in the space that
  # the fill left; the legalisation below keeps every cell of the start in
  # its place. This comes ahead of repair_design, after which the timer's
  # reading of hold can't be trusted (see above). The resizer's hold repair
  # leaves the timer estimating changed nets from global routes, which
  # stopped repair_design with RSZ-0074 (on a net with only its detailed
  # wire, tests/eco/hold_probe.tcl), so the parasitics are read again after
  # it; with no miss it is not called.
  set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0]]
  utl::info FLW 965 "eco: $hold_misses hold endpoints under 0 ps after the slew swaps"
  if {$hold_misses} {
    repair_timing -hold -hold_margin 0 -setup_margin $setup_margin -verbose
    eco_read_parasitics
  }
  repair_design -slew_margin 10 -verbose
  set_max_transition 288 [current_design]
  set over_aim [sta::max_slew_violation_count]
  set_max_transition 320 [current_design]
  utl::info FLW 979 "eco: after repair_design, $over_aim pins over 288 ps,\
    [sta::max_slew_violation_count] over 320 ps"
} else {
  eco_repair_loads $setup_margin
  vt_repair_setup $setup_margin
}
report_slack "after the repair"

# Legalisation
# Every cell of the start whose master keeps its footprint (the same master,
# or another Vt of it) is LOCKED, so that only added and resized cells move,
# into the space that the fill left, and is PLACED again afterwards.
proc eco_same_footprint {old new} {
  regsub {_ASAP7_75t_(SL|L|R)$} $old {} old_cell
  regsub {_ASAP7_75t_(SL|L|R)$} $new {} new_cell
  return [expr {$old_cell eq $new_cell}]
}

set locked {}
foreach inst [expr {$swap_only ? {} : [$block getInsts]}] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [eco_same_footprint [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {!$swap_only} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Changes
set cells_after [placed_cells]
set nets_after [net_pins]
set changes [open $out/changes.tsv w]
puts $changes "instance\tchange\tstart master\teco master"
# A cell that only changed its Vt, in its place, keeps its wires; every net
# on an added, resized or moved cell is routed again.
set touched [dict create]
set placed_changes {}
set counts [dict create swapped 0 vt 0 resized 0 moved 0 added 0 removed 0]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    set change added
    set old_master -
  } else {
    set before [dict get $cells_before $name]
    if {$before eq $state} {
      continue
    }
    set old_master [lindex $before 0]
    set new_master [lindex $state 0]
    if {[dict exists $banned $old_master]} {
      set change swapped
    } elseif {$old_master ne $new_master && ![eco_same_footprint $old_master $new_master]} {
      set change resized
    } elseif {[lrange $before 1 2] ne [lrange $state 1 2]} {
      set change moved
    } else {
      set change vt
    }
  }
  dict incr counts $change
  puts $changes "$name\t$change\t$old_master\t[lindex $state 0]"
  if {$change in {vt swapped} && [eco_same_footprint $old_master [lindex $state 0]]
      && [lrange [dict get $cells_before $name] 1 2] eq [lrange $state 1 2]} {
    continue
  }
  lappend placed_changes $name
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr counts removed
    puts $changes "$name\tremoved\t[lindex $state 0]\t-"
  }
}
close $changes
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
# Kept wires over changed cells
# A kept net has no guides, so the router can't rip it up, and an added or
# resized cell whose pins lie under a kept M1 or M2 wire then shorts to it
# (run record "Closure trial on the mended RTL"). Every net with such a wire
# within one M2 pitch of a changed cell's outline is routed again too.
source [file join [file dirname [info script]] wire_shapes.tcl]
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set bin [ord::microns_to_dbu 5.0]
set margin [ord::microns_to_dbu 2.0]
set outlines [dict create]
foreach name $placed_changes {
  set box [[$block findInst $name] getBBox]
  set outline [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
    [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
  for {set i [expr {[lindex $outline 0] / $bin}]} {$i <= [lindex $outline 2] / $bin} {incr i} {
    for {set j [expr {[lindex $outline 1] / $bin}]} {$j <= [lindex $outline 3] / $bin} {incr j} {
      dict lappend outlines "$i $j" $outline
    }
  }
}

proc eco_outlines_near {outlines bin xl yl xh yh} {
  set found {}
  for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
    for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
      if {[dict exists $outlines "$i $j"]} {
        lappend found {*}[dict get $outlines "$i $j"]
      }
    }
  }
  return [lsort -unique $found]
}

set crossed 0
foreach net [expr {[dict size $outlines] ? [$block getNets] : {}}] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
      || [$net getWire] eq "NULL"} {
    continue
  }
  set area [$net getTermBBox]
  set near [eco_outlines_near $outlines $bin [expr {[$area xMin] - $margin}] [expr {[$area yMin] - $margin}] \
    [expr {[$area xMax] + $margin}] [expr {[$area yMax] + $margin}]]
  if {![llength $near]} {
    continue
  }
  foreach box [eco_wire_boxes [$net getWire]] {
    lassign $box layer xl yl xh yh
    if {$layer ni {M1 M2}} {
      continue
    }
    set hit 0
    foreach outline [eco_outlines_near $outlines $bin $xl $yl $xh $yh] {
      lassign $outline ol ob oh ot
      if {$xl < $oh && $xh > $ol && $yl < $ot && $yh > $ob} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set touched [$net getName] 1
      incr crossed
      break
    }
  }
}
utl::info FLW 991 "eco: $crossed kept nets with M1 or M2 wires over [llength $placed_changes] changed cells"

utl::info FLW 974 "eco: [dict get $counts swapped] banned swapped, [dict get $counts vt] to another Vt,\
  [dict get $counts resized] resized, [dict get $counts added] added, [dict get $counts removed] removed,\
  [dict get $counts moved] moved of [dict size $cells_before] cells"

# Incremental global route
# Every net on a changed cell, and every net whose pins changed, loses its
# detailed wires and is routed again.
set destroyed 0
foreach name [expr {$swap_only ? {} : [dict keys $touched]}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 975 "eco: [dict size $touched] nets touched, $destroyed wires destroyed"
if {[dict get $counts moved]} {
  utl::error FLW 968 "eco: [dict get $counts moved] cells that kept their footprint moved"
}
if {$swap_only} {
  set faults [dict get $counts added]
  incr faults [dict get $counts removed]
  incr faults [dict get $counts resized]
  if {$faults} {
    utl::error FLW 977 "eco: $faults cells added, removed or resized in a swap-only ECO"
  }
} else {
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
}

write_db $out/eco_repair.odb
