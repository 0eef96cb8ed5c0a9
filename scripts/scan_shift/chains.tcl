# Lists the scan chains of a database, traced back from each scan_out port

read_db $::env(SCAN_SHIFT_ODB)
set block [ord::get_db_block]
set channel [open $::env(SCAN_SHIFT_CHAINS) w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Scan flops
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    puts $channel "flop\t[plain [$inst getName]]\t$master"
  }
}

# Backward trace
# Each step leaves through the driver's input: SI for a scan flop, A for a
# buffer or inverter. Anything else ends the chain as broken.
set chain 0
while {[set scan_out [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$scan_out getNet]
  set visited [dict create]
  set ending ""
  while {$ending eq ""} {
    if {$net eq "NULL"} {
      set ending "broken\tunconnected pin"
      break
    }
    set net_name [plain [$net getName]]
    if {[dict exists $visited $net_name]} {
      set ending "broken\tloop at net $net_name"
      break
    }
    dict set visited $net_name 1

    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set ending "port\t[plain [$bterm getName]]"
        }
      }
      if {$ending eq ""} {
        set ending "broken\tundriven net $net_name"
      }
      break
    }

    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    puts $channel "step\t$chain\t[plain [$inst getName]]\t$master\t$pin"
    if {[string match SDFH* $master] && $pin eq "QN"} {
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master] && $pin eq "Y"} {
      set net [[$inst findITerm A] getNet]
    } else {
      set ending "broken\tdriven by $master/$pin"
    }
  }
  puts $channel "end\t$chain\t$ending"
  incr chain
}

close $channel
