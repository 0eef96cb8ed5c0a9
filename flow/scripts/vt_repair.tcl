# Vt swaps on a routed layout
#
# The LVT, RVT and SLVT versions of an ASAP7 cell share footprint and pins,
# so a swap between them keeps every wire. These procedures repair slew and
# setup with such swaps only, and check afterwards that nothing else
# changed. The caller sets ::vt_dont_use to the glob patterns of masters that
# must not be used.

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

proc vt_master {master_name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$vt" name
  foreach pattern $::vt_dont_use {
    if {[string match $pattern $name]} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $name]
}

# Instances are the timer's. Returns 1 if the instance now has the given Vt.
# The timer's own replace_cell keeps the timing graph whole. Swapping the
# master in the database alone left stale graph edges, and the next path
# search stopped on a failed bounds check.
proc vt_swap {inst vt} {
  set old [vt_master_name $inst]
  if {[vt_of $old] in [list "" $vt]} {
    return 0
  }
  set new [vt_master $old $vt]
  if {$new eq "NULL"} {
    return 0
  }
  return [replace_cell $inst [$new getName]]
}

proc vt_master_name {inst} {
  [[sta::sta_to_db_inst $inst] getMaster] getName
}

proc vt_escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Slew
# Drivers of nets over a limit tightened by the margin (percent) go to SLVT.
proc vt_repair_slew {margin} {
  set limit [expr {320.0 * (100 - $margin) / 100}]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [vt_escaped $name]]
    if {![llength $pin]} {
      continue
    }
    foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $net_pin direction] eq "output"} {
        dict set drivers [get_full_name [$net_pin instance]] [$net_pin instance]
      }
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    incr swapped [vt_swap $inst SL]
  }
  set left [sta::max_slew_violation_count]
  set_max_transition 320 [current_design]
  utl::info FLW 990 "vt repair: [dict size $drivers] drivers over [format %.0f $limit] ps, $swapped to SLVT,\
    [sta::max_slew_violation_count] pins over 320 ps left ($left over [format %.0f $limit] ps)"
  return $swapped
}

# Hold
# Cells on paths that hold less than the guard (ps) at any corner are kept
# out of the setup swaps. On paths under the margin, each data cell moves to
# the next slower Vt where its own setup slack stays above the setup margin
# by 15 ps. Both are read before the first swap, since a search for hold
# paths after a swap stopped the session (see vt_repair_setup).
set ::vt_hold_cells [dict create]

proc vt_clock_cell {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_repair_hold {guard margin setup_margin} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $guard]

  # Paths are read out first: a pin's setup slack starts a search that
  # leaves the path objects stale.
  set short_pins [dict create]
  set misses 0
  foreach end $ends {
    set short [expr {[sta::time_sta_ui [$end slack]] < $margin}]
    incr misses $short
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      if {[vt_clock_cell $inst]} {
        continue
      }
      dict set ::vt_hold_cells [get_full_name $inst] 1
      if {$short} {
        dict set short_pins [get_full_name $inst] [list $inst $pin]
      }
    }
  }
  set ends {}

  set swapped 0
  dict for {name entry} $short_pins {
    lassign $entry inst pin
    if {[get_property $pin slack_max] <= $setup_margin + 15} {
      continue
    }
    set vt [vt_of [vt_master_name $inst]]
    set next [expr {$vt eq "" ? "" : [dict get {SL L L R R ""} $vt]}]
    if {$next ne "" && [vt_swap $inst $next]} {
      incr swapped
    }
  }
  utl::info FLW 995 "vt repair: [dict size $::vt_hold_cells] cells on paths under [format %.1f $guard] ps of hold\
    kept out of setup swaps, $misses endpoints under [format %.1f $margin] ps, $swapped cells to a slower Vt"
  return $swapped
}

# Setup
# Every cell on a path under the margin (ps) goes to SLVT, worst paths first,
# for up to 30 rounds. The resizer's own Vt move was not used: its swaps
# stopped the session twice (a segmentation fault in the global router's
# net callback, and a failed bounds check in the timing graph after it).
proc vt_repair_setup {margin} {
  set swapped 0
  for {set round 1} {$round <= 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    if {![llength $ends]} {
      break
    }
    # Paths refer to timing graph edges that a swap deletes, so the cells are
    # collected before the first swap.
    set cells [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"
            && ![dict exists $::vt_hold_cells [get_full_name [$pin instance]]]} {
          dict set cells [get_full_name [$pin instance]] [$pin instance]
        }
      }
    }
    set progress 0
    dict for {name inst} $cells {
      if {[vt_swap $inst SL]} {
        incr swapped
        incr progress
      }
    }
    if {!$progress} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
  utl::info FLW 994 "vt repair: $swapped cells to SLVT for setup, WNS [format %.1f [worst_slack -max]] ps,\
    $left endpoints under 0 ps"
  return $swapped
}

# Changes
# Every instance must keep its place and orientation, and a new master must
# be another Vt of the old one with the same size. Returns the number of
# swapped instances.
proc vt_placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc vt_check_changes {before} {
  set after [vt_placed_cells]
  set swapped 0
  set faults {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
      continue
    }
    lassign [dict get $before $name] old_master old_location old_orient
    lassign $state new_master new_location new_orient
    if {$old_location ne $new_location || $old_orient ne $new_orient} {
      lappend faults "$name moved"
    }
    if {$old_master eq $new_master} {
      continue
    }
    set old [[ord::get_db] findMaster $old_master]
    set new [[ord::get_db] findMaster $new_master]
    regsub {_ASAP7_75t_(SL|L|R)$} $old_master "" old_base
    regsub {_ASAP7_75t_(SL|L|R)$} $new_master "" new_base
    if {$old_base ne $new_base || [vt_of $new_master] eq ""
        || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      lappend faults "$name from $old_master to $new_master"
    }
    incr swapped
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    }
  }
  if {[llength $faults]} {
    utl::error FLW 992 "vt repair: [llength $faults] changes other than Vt swaps: [lrange $faults 0 9]"
  }
  utl::info FLW 993 "vt repair: $swapped instances swapped to another Vt, nothing else changed"
  return $swapped
}
