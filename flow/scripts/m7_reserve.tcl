# M7 tracks 3k+2, counted from the west die edge, belong to the top level

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]

set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  utl::error FLW 911 "M7 has no tracks"
}
set tracks [$grid getGridX]
set half_width [expr {[$m7 getWidth] / 2}]

# A blockage one wire wide on each reserved track, over the full die height.
# The router keeps its own M7 wires at spacing from it.
set reserved 0
for {set track 2} {$track < [llength $tracks]} {incr track 3} {
  set x [lindex $tracks $track]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "M7: $reserved of [llength $tracks] tracks reserved for the top level, first at [ord::dbu_to_microns [lindex $tracks 2]] um"
