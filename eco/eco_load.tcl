# Patched libraries, a database and the patched layer RC

set repo [file normalize [file join [file dirname [info script]] ..]]
set kit [file normalize $::env(IDE_RX_KIT)]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(IDE_RX_ECO_THREADS)

# Corners
# IDE_RX_ECO_CORNERS names the corners of the session, slow (SS), typ (TT)
# and fast (FF).
set eco_corners [expr {[info exists ::env(IDE_RX_ECO_CORNERS)] ? $::env(IDE_RX_ECO_CORNERS) : "slow fast"}]
source $platform/liberty_suppressions.tcl
define_corners {*}$eco_corners
foreach corner $eco_corners {
  set tag [dict get {slow SS typ TT fast FF} $corner]
  set libraries [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_*]]
  if {[llength $libraries] != 15} {
    error "eco: [llength $libraries] patched Liberty files at $tag in $kit, expected 15 (run make kit-update)"
  }
  foreach path $libraries {
    read_liberty -corner $corner $path
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

read_db $::env(IDE_RX_ECO_ODB)
source $kit/setRC.tcl
source $repo/flow/scripts/layer_rc.tcl
