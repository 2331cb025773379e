# Scan insertion on the database: flop swap after the floorplan, stitching after global placement

# Mux-D twin of a functional flop, DFFHQNx2_ASAP7_75t_R to SDFHx2_ASAP7_75t_R
proc scan_twin {master} {
  if {![regsub {^DFFHQN(x[0-9]+)_} $master {SDFH\1_} twin]} {
    return ""
  }
  return $twin
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The reset synchronizers (DFFASRHQNx1) have no scan twin and stay as they are
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan flop $twin_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped for mux-D scan flops"
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# First stage of the two-flop synchronizer wrapper (sync_cell). No chain may end on one, or
# the crossing check sees a flop that can go metastable drive a scan port.
proc sync_first_stage {inst} {
  return [string match {*.first_stage*} [$inst getName]]
}

proc center_of {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A chain end is port:NAME or pin:INSTANCE/PIN
proc scan_end_position {end} {
  set block [ord::get_db_block]
  lassign [split $end :] kind name
  if {$kind eq "port"} {
    return [center_of [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]]
  }
  return [center_of [[$block findITerm $name] getBBox]]
}

# Net that feeds the first flop: the port net, or the output of the port buffer on it
proc scan_head_net {end} {
  set block [ord::get_db_block]
  lassign [split $end :] kind name
  if {$kind eq "pin"} {
    return [[$block findITerm $name] getNet]
  }
  set net [port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Pin or port that the last flop drives, taken off whatever held it before (a tie or the head net)
proc scan_tail_connect {end net} {
  set block [ord::get_db_block]
  lassign [split $end :] kind name
  if {$kind eq "pin"} {
    set iterm [$block findITerm $name]
    $iterm disconnect
    $iterm connect $net
    return
  }

  set bterm [$block findBTerm $name]
  set sink $bterm
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set driver [net_driver $old]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
      set old [$sink getNet]
    }
  }
  $sink disconnect
  $sink connect $net

  # A tie left driving nothing goes
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver [net_driver $old]
    if {[llength [$old getITerms]] == 1 && $driver ne "" &&
        [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Order of one chain: out from the tail along one half of its sector and back along the other,
# so that the chain starts and ends near the tail. The head pin then needs only one wire to
# the sector's inner end, which at the top runs up an arm instead of across a partition.
proc order_chain {flops positions tail} {
  set half [expr {([llength $flops] + 1) / 2}]
  set keyed {}
  foreach inst [lrange $flops 0 [expr {$half - 1}]] {
    lappend keyed [list $inst [distance [dict get $positions $inst] $tail]]
  }
  set out [lmap pair [lsort -real -index 1 $keyed] {lindex $pair 0}]
  set keyed {}
  foreach inst [lrange $flops $half end] {
    lappend keyed [list $inst [distance [dict get $positions $inst] $tail]]
  }
  set back [lmap pair [lsort -real -decreasing -index 1 $keyed] {lindex $pair 0}]
  return [concat $out $back]
}

# Stitch every scan flop into the chains, each chain {index domain head tail limit}. Flops of
# one domain are shared out among its chains by angle about the centre, swept from the given
# direction (degrees), and the chains take the sectors in the angular order of their tails.
proc stitch_scan_chains {chains centre sweep_from chain_file} {
  set block [ord::get_db_block]
  set pi [expr {acos(-1)}]
  set start [expr {$sweep_from * $pi / 180.0}]
  set angle_of {{point centre start} {
    set pi [expr {acos(-1)}]
    set angle [expr {atan2([lindex $point 1] - [lindex $centre 1], [lindex $point 0] - [lindex $centre 0])}]
    while {$angle < $start} {
      set angle [expr {$angle + 2 * $pi}]
    }
    while {$angle >= $start + 2 * $pi} {
      set angle [expr {$angle - 2 * $pi}]
    }
    return $angle
  }}

  # Scan flops by domain
  set positions {}
  set by_domain {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan: no clock port reaches [$inst getName]"
    }
    dict lappend by_domain $domain $inst
    dict set positions $inst [center_of [$inst getBBox]]
  }

  set rows {}
  foreach domain [dict keys $by_domain] {
    set own [lsearch -all -inline -index 1 $chains $domain]
    if {[llength $own] == 0} {
      error "scan: [llength [dict get $by_domain $domain]] flops on $domain and no chain for them"
    }
    set own [lsort -real -index 5 [lmap chain $own {
      list {*}$chain [apply $angle_of [scan_end_position [lindex $chain 3]] $centre $start]
    }]]

    set keyed {}
    foreach inst [dict get $by_domain $domain] {
      lappend keyed [list $inst [apply $angle_of [dict get $positions $inst] $centre $start]]
    }
    set sorted [lmap pair [lsort -real -index 1 $keyed] {lindex $pair 0}]

    set total [llength $sorted]
    set count [llength $own]
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $own $k] index - head tail limit
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set order [order_chain [lrange $sorted $first $last] $positions [scan_end_position $tail]]
      if {[llength $order] > $limit} {
        error "scan: chain $index would hold [llength $order] flops, over its $limit"
      }

      # Move the last flop that is no synchronizer stage to the end
      if {[sync_first_stage [lindex $order end]]} {
        for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
          if {![sync_first_stage [lindex $order $j]]} {
            set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
            break
          }
        }
      }

      # Stitch
      set net [scan_head_net $head]
      set position 0
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_${index}_${position}_qn"]
          $output connect $net
        }
        lappend rows [list $index $domain [incr position] [$inst getName]]
      }
      scan_tail_connect $tail $net
      if {[string match pin:* $tail]} {
        lappend rows [list $index $domain [incr position] [string range $tail 4 end]]
      }
      puts "scan: chain $index on $domain, [llength $order] flops, $head to $tail"
    }
  }

  set handle [open $chain_file w]
  puts $handle "chain\tdomain\tposition\tinstance"
  foreach row [lsort -integer -index 0 [lsort -integer -index 2 $rows]] {
    puts $handle [join $row \t]
  }
  close $handle
}
