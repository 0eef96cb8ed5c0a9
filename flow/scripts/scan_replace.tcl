# Scan replacement: DFFHQN becomes SDFH, synchroniser flops stay as they are

set block [ord::get_db_block]
set db [ord::get_db]

# Synchroniser instances
# Their paths come from the synthesised netlist, where every module keeps
# its instances: ide_sync (two-flop synchronisers) and ide_reset_sync, and
# any instance named u_*sync* as well.
proc netlist_children {file} {
  set children {}
  set module ""
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
      set module $name
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
      dict lappend children $module [list $type $name]
    }
  }
  close $channel
  return $children
}

proc synchroniser_paths {children module prefix} {
  set paths {}
  foreach child [dict get $children $module] {
    lassign $child type name
    set path "$prefix$name"
    if {[regexp {^ide_(reset_)?sync(\$|$)} $type] || [regexp {^u_\w*sync} $name]} {
      lappend paths $path
    } elseif {[dict exists $children $type]} {
      lappend paths {*}[synchroniser_paths $children $type "$path/"]
    }
  }
  return $paths
}

set children [netlist_children $::env(RESULTS_DIR)/1_2_yosys.v]
set synchronisers [synchroniser_paths $children $::env(DESIGN_NAME) ""]
puts "Scan: [llength $synchronisers] synchronisers kept off the chains"

proc is_synchroniser {name synchronisers} {
  set name [string map {\\ {}} $name]
  foreach path $synchronisers {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# Scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "the netlist has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# Swap
# SDFH has the same QN output as DFFHQN, so the swap keeps every polarity.
# dbInst swapMaster wants identical pin lists, so each flop is rebuilt.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchroniser $name $synchronisers]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no scan twin for $master_name"
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH, $kept synchroniser flops kept"

# Scan ports
# They stay unconnected and unplaced until the chains are stitched after
# the first global placement.
for {set chain 0} {$chain < $::env(IDE_RX_CORE_CHAINS) + $::env(IDE_RX_REG_CHAINS)} {incr chain} {
  foreach port {scan_in scan_out} direction {INPUT OUTPUT} {
    set name "$port\[$chain\]"
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
  }
}
