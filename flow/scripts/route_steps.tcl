# Detailed routing in single steps (POST_DETAIL_ROUTE_TCL)
#
# The route stage calls detailed_route with -single_step_dr, which runs pin
# access and track assignment and stops before the first search-and-repair
# pass. This script runs the passes itself and then ends the router.
#
# Why: the router builds every clip of a pass up front and holds a quarter of
# them (one checkerboard colour, at most 1,024 clips) in memory until that
# batch ends. At this die size a 7 x 7 gcell clip holds about 37 MB, so the
# router's first pass passed 43 GB of the machine's 47 (run record
# "Placement 5"). A 3 x 3 clip holds about 12 MB, and a pass at that size
# stayed at 30 GB. The schedule below is the router's own default schedule,
# except that every pass that rips up all nets, and every repair pass while
# the violations are many, runs on small clips; repair passes run on the
# default 7 x 7 clips once few clips hold violations.
#
# Settings (environment, with defaults):
#   IDE_RX_DRT_SMALL_CLIP    clip size in gcells for the memory-bound passes (3)
#   IDE_RX_DRT_MARKER_LIMIT  violations above which repair passes use the
#                            small clip (2000)
#   IDE_RX_DRT_END_ITER      last pass, counted from 0 (64, as the router)

proc ide_rx_env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# One pass: size offset maze_iterations drc_cost marker_cost fixed_shape_cost
# marker_decay ripup_mode follow_guide. Ripup modes as the router numbers
# them: 0 violations only, 1 all nets, 2 near violations.
proc ide_rx_route_schedule {} {
  set s 8
  set m 32
  set schedule {}
  lappend schedule [list 7 0 3 $s 0 $s 0.95 1 1]
  lappend schedule [list 7 -2 3 $s $s $s 0.95 1 1]
  lappend schedule [list 7 -5 3 $s $s $s 0.95 1 1]
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend schedule [list 7 $offset 8 $s $m [expr {2 * $s}] 0.95 0 0]
  }
  foreach offset {0 -1 -2 -3 -4} {
    lappend schedule [list 7 $offset 8 [expr {2 * $s}] $m [expr {3 * $s}] 0.95 0 0]
  }
  foreach offset {-5 -6} {
    lappend schedule [list 7 $offset 8 [expr {2 * $s}] $m [expr {4 * $s}] 0.95 0 0]
  }
  lappend schedule [list 7 -3 8 $s $m [expr {4 * $s}] 0.95 1 0]
  lappend schedule [list 7 0 8 [expr {4 * $s}] $m [expr {4 * $s}] 0.95 0 0]
  lappend schedule [list 7 -1 8 [expr {4 * $s}] $m [expr {4 * $s}] 0.95 0 0]
  foreach offset {-2 -3 -4} {
    lappend schedule [list 7 $offset 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0]
  }
  lappend schedule [list 7 -5 8 $s $m [expr {10 * $s}] 0.95 2 0]
  lappend schedule [list 7 -6 8 [expr {4 * $s}] $m [expr {10 * $s}] 0.95 0 0]
  lappend schedule [list 5 -2 8 $s $m [expr {10 * $s}] 0.95 1 0]
  foreach offset {0 -1 -2 -3} {
    lappend schedule [list 7 $offset 8 [expr {8 * $s}] [expr {2 * $m}] [expr {10 * $s}] 0.95 0 0]
  }
  lappend schedule [list 7 -4 8 $s $m [expr {50 * $s}] 0.95 2 0]
  foreach offset {-5 -6} {
    lappend schedule [list 7 $offset 8 [expr {8 * $s}] [expr {2 * $m}] [expr {50 * $s}] 0.95 0 0]
  }
  lappend schedule [list 3 -1 8 $s $m [expr {50 * $s}] 0.95 1 0]
  foreach offset {0 -1 -2} {
    lappend schedule [list 7 $offset 8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.95 0 0]
  }
  lappend schedule [list 7 -3 8 $s $m [expr {50 * $s}] 0.95 2 0]
  foreach offset {-4 -5} {
    lappend schedule [list 7 $offset 8 [expr {16 * $s}] [expr {4 * $m}] [expr {50 * $s}] 0.95 0 0]
  }
  lappend schedule [list 7 -6 8 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.99 0 0]
  lappend schedule [list 3 -2 8 $s $m [expr {100 * $s}] 0.99 1 0]
  foreach offset {0 -1} {
    lappend schedule [list 7 $offset 16 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.99 0 0]
  }
  lappend schedule [list 7 -2 16 $s $m [expr {100 * $s}] 0.99 2 0]
  foreach offset {-3 -4 -5 -6} {
    lappend schedule [list 7 $offset 16 [expr {16 * $s}] [expr {4 * $m}] [expr {100 * $s}] 0.99 0 0]
  }
  lappend schedule [list 3 0 8 $s $m [expr {100 * $s}] 0.99 1 0]
  lappend schedule [list 7 0 32 [expr {32 * $s}] [expr {8 * $m}] [expr {100 * $s}] 0.999 0 0]
  lappend schedule [list 7 -1 32 $s $m [expr {100 * $s}] 0.999 2 0]
  foreach offset {-2 -3 -4 -5 -6} {
    lappend schedule [list 7 $offset 32 [expr {32 * $s}] [expr {8 * $m}] [expr {100 * $s}] 0.999 0 0]
  }
  lappend schedule [list 3 -1 8 $s $m [expr {100 * $s}] 0.999 1 0]
  lappend schedule [list 7 0 64 $s $m [expr {100 * $s}] 0.999 2 0]
  foreach offset {-1 -2 -3 -4 -5 -6} {
    lappend schedule [list 7 $offset 64 [expr {64 * $s}] [expr {16 * $m}] [expr {100 * $s}] 0.999 0 0]
  }
  return $schedule
}

proc ide_rx_route_steps {} {
  set small [ide_rx_env_or IDE_RX_DRT_SMALL_CLIP 3]
  set limit [ide_rx_env_or IDE_RX_DRT_MARKER_LIMIT 2000]
  set last [ide_rx_env_or IDE_RX_DRT_END_ITER 64]
  set schedule [ide_rx_route_schedule]
  if {[llength $schedule] != 65} {
    error "route_steps: schedule has [llength $schedule] passes, expected 65"
  }
  set markers -1
  set pass 0
  foreach entry $schedule {
    if {$pass > $last} {
      break
    }
    lassign $entry size offset maze drc marker fixed decay mode guide
    # A pass that rips up every net holds every clip; a repair pass holds
    # the clips with violations. Either runs on small clips while that
    # would be many clips.
    if {$mode == 1 || $markers < 0 || $markers > $limit} {
      if {$size > $small} {
        set size $small
      }
    }
    # An offset beyond one clip would only shift the grid by whole clips.
    set offset [expr {-((-$offset) % $size)}]
    puts "route_steps: pass $pass size $size offset $offset mode $mode\
      (violations before: $markers)"
    drt::detailed_route_step_drt $size $offset $maze $drc $marker $fixed \
      $decay $mode $guide
    set markers [detailed_route_num_drvs]
    puts "route_steps: pass $pass left $markers violations"
    incr pass
    if {$markers == 0} {
      break
    }
  }
  drt::step_end
  puts "route_steps: ended after $pass passes with $markers violations"
}

ide_rx_route_steps
