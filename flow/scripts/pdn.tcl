# Power grid: M1/M2 rails, M5/M6 as the stock grid, narrow M7, M8 and M9 on top

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# M7 straps are one track wide and sit on the block's own tracks 3k (VDD)
# and 3k+1 (VSS), so that nothing lands within spacing of a reserved track.
# pdngen counts the offset from the core edge to the centre of the first
# strap, while the track grid starts at the die edge. The pitch is a whole
# number of three-track groups.
set block [ord::get_db_block]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set core_lx [[$block getCoreArea] xMin]
set track 0
while {[lindex $m7_tracks $track] < $core_lx + [ord::microns_to_dbu 2.0]} {
  incr track 3
}
set m7_offset [ord::dbu_to_microns [expr {[lindex $m7_tracks $track] - $core_lx}]]
set m7_pitch [ord::dbu_to_microns [expr {28 * 3 * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]]

# Core grid
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.032} -spacing {0.032} -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
# M8 runs at half the M9 pitch. At 21.6 um the last M8 pair lay 14 to 18 um
# below the north core edge, and the SRAM band, which draws about half of the
# block's current, was fed up to it through the one-track M7 straps.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.6} -pitch {21.6} -offset {2.0}

# One V1 cut every 0.54 um of rail instead of the full array. The full
# arrays caused about 40% of the detailed router's memory growth, and
# thinning them costs under half a point of drop, mostly at the heaviest
# clock buffers.
add_pdn_connect -grid {top} -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart, under the 45 nm that the
# rule deck asks for.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
# Without this pitch the V8 arrays fail the GDS wire check at sign-off.
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAM supply pins run east-west on M4, and the grid's own M5 straps
# cross them and join the core M6 above.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {3.0} -offset {1.4}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
