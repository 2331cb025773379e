# Scan insertion on the database: flop swap after the floorplan, stitching by location after
# global placement and again by clock leaf after the clock tree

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

# Pin that the last flop drives: the instance pin, or the input of the port buffer, or the port
proc scan_tail_sink {end} {
  set block [ord::get_db_block]
  lassign [split $end :] kind name
  if {$kind eq "pin"} {
    return [$block findITerm $name]
  }
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set driver [net_driver $old]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] findITerm A]
    }
  }
  return $bterm
}

# Buffers, inverters and ties that drive nothing any more, followed back from the given nets
proc remove_unloaded_cells {net_names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $net_names] > 0} {
    set net [$block findNet [lindex $net_names 0]]
    set net_names [lrange $net_names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend net_names [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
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

proc angle_about {point centre start} {
  set pi [expr {acos(-1)}]
  set angle [expr {atan2([lindex $point 1] - [lindex $centre 1], [lindex $point 0] - [lindex $centre 0])}]
  while {$angle < $start} {
    set angle [expr {$angle + 2 * $pi}]
  }
  while {$angle >= $start + 2 * $pi} {
    set angle [expr {$angle - 2 * $pi}]
  }
  return $angle
}

# Scan flops by the clock port that reaches them, and the centre of each flop
proc scan_flops_by_domain {positions_name} {
  upvar 1 $positions_name positions
  set positions {}
  set by_domain {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $by_domain
}

# Chains of one domain in the angular order of their tails
proc domain_chains {chains domain count centre start} {
  set own [lsearch -all -inline -index 1 $chains $domain]
  if {[llength $own] == 0} {
    error "scan: $count flops on $domain and no chain for them"
  }
  return [lmap chain [lsort -real -index 5 [lmap chain $own {
    list {*}$chain [angle_about [scan_end_position [lindex $chain 3]] $centre $start]
  }]] {lrange $chain 0 4}]
}

# Move the last flop that is no synchronizer stage to the end
proc sync_stage_off_end {order} {
  if {[sync_first_stage [lindex $order end]]} {
    for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
      if {![sync_first_stage [lindex $order $j]]} {
        return [concat [lreplace $order $j $j] [list [lindex $order $j]]]
      }
    }
  }
  return $order
}

# Thread the flops from head to tail, taking each SI pin and the tail off whatever fed them
# before, whose nets are added to the list named by old_nets. Gives the chain file's rows.
proc stitch_chain {index domain head tail order old_nets} {
  upvar 1 $old_nets old
  set block [ord::get_db_block]
  set net [scan_head_net $head]
  set position 0
  set rows {}
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      lappend old [[$input getNet] getName]
      $input disconnect
    }
    $input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${index}_${position}_qn"]
      $output connect $net
    }
    lappend rows [list $index $domain [incr position] [$inst getName]]
  }
  set sink [scan_tail_sink $tail]
  if {[$sink getNet] ne "NULL"} {
    lappend old [[$sink getNet] getName]
    $sink disconnect
  }
  $sink connect $net
  if {[string match pin:* $tail]} {
    lappend rows [list $index $domain [incr position] [string range $tail 4 end]]
  }
  return $rows
}

proc write_chain_file {rows chain_file} {
  set handle [open $chain_file w]
  puts $handle "chain\tdomain\tposition\tinstance"
  foreach row [lsort -integer -index 0 [lsort -integer -index 2 $rows]] {
    puts $handle [join $row \t]
  }
  close $handle
}

# Stitch every scan flop into the chains, each chain {index domain head tail limit}. Flops of
# one domain are shared out among its chains by angle about the centre, swept from the given
# direction (degrees), and the chains take the sectors in the angular order of their tails.
proc stitch_scan_chains {chains centre sweep_from chain_file} {
  set start [expr {$sweep_from * acos(-1) / 180.0}]
  set by_domain [scan_flops_by_domain positions]

  set rows {}
  set old_nets {}
  foreach domain [dict keys $by_domain] {
    set own [domain_chains $chains $domain [llength [dict get $by_domain $domain]] $centre $start]

    set keyed {}
    foreach inst [dict get $by_domain $domain] {
      lappend keyed [list $inst [angle_about [dict get $positions $inst] $centre $start]]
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
      set order [sync_stage_off_end $order]
      lappend rows {*}[stitch_chain $index $domain $head $tail $order old_nets]
      puts "scan: chain $index on $domain, [llength $order] flops, $head to $tail"
    }
  }
  puts "scan: [remove_unloaded_cells $old_nets] cells left driving nothing removed"
  write_chain_file $rows $chain_file
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cost of one step of a chain, in um: its wire, and weight um for each ps by which the step's
# capture clock comes later than its launch clock. Ends carry no latency ("").
proc chain_step {from to from_latency to_latency weight} {
  set cost [manhattan $from $to]
  if {$weight > 0 && $from_latency ne "" && $to_latency ne "" && $to_latency > $from_latency} {
    set cost [expr {$cost + $weight * ($to_latency - $from_latency)}]
  }
  return $cost
}

proc reverse_span {items first last} {
  return [concat [lrange $items 0 [expr {$first - 1}]] [lreverse [lrange $items $first $last]] \
            [lrange $items [expr {$last + 1}] end]]
}

proc path_cost {stops latencies weight first last} {
  set cost 0.0
  for {set k $first} {$k < $last} {incr k} {
    set cost [expr {$cost + [chain_step [lindex $stops $k] [lindex $stops [expr {$k + 1}]] \
                               [lindex $latencies $k] [lindex $latencies [expr {$k + 1}]] $weight]}]
  }
  return $cost
}

# Short open path through the points from start to end: nearest neighbour, then 2-opt until
# no reversal makes it cheaper. Gives the indices of the points in path order.
proc short_path {points start end {latencies {}} {weight 0}} {
  set count [llength $points]
  if {[llength $latencies] != $count} {
    set latencies [lrepeat $count ""]
    set weight 0
  }

  # Nearest neighbour
  set left {}
  for {set k 0} {$k < $count} {incr k} {
    lappend left $k
  }
  set path {}
  set here $start
  set here_latency ""
  while {[llength $left] > 0} {
    set best 0
    set best_cost Inf
    set slot 0
    foreach index $left {
      set cost [chain_step $here [lindex $points $index] $here_latency [lindex $latencies $index] $weight]
      if {$cost < $best_cost} {
        set best $slot
        set best_cost $cost
      }
      incr slot
    }
    set index [lindex $left $best]
    lappend path $index
    set here [lindex $points $index]
    set here_latency [lindex $latencies $index]
    set left [lreplace $left $best $best]
  }

  # 2-opt with both ends held. Reversing stops i to j changes the two steps around them and,
  # where latency counts, the direction of every step inside.
  set stops [concat [list $start] [lmap index $path {lindex $points $index}] [list $end]]
  set stop_latencies [concat [list ""] [lmap index $path {lindex $latencies $index}] [list ""]]
  set improved 1
  for {set pass 0} {$improved && $pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set outer_first [expr {$i - 1}]
        set outer_last [expr {$j + 1}]
        if {$weight > 0} {
          set gain [expr {[path_cost $stops $stop_latencies $weight $outer_first $outer_last] -
                          [path_cost [reverse_span $stops $i $j] [reverse_span $stop_latencies $i $j] \
                             $weight $outer_first $outer_last]}]
        } else {
          set gain [expr {[manhattan [lindex $stops $outer_first] [lindex $stops $i]] +
                          [manhattan [lindex $stops $j] [lindex $stops $outer_last]] -
                          [manhattan [lindex $stops $outer_first] [lindex $stops $j]] -
                          [manhattan [lindex $stops $i] [lindex $stops $outer_last]]}]
        }
        if {$gain > 1e-6} {
          set stops [reverse_span $stops $i $j]
          set stop_latencies [reverse_span $stop_latencies $i $j]
          set path [reverse_span $path [expr {$i - 1}] [expr {$j - 1}]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Clock latency at every register, midway between early and late and averaged over the
# loaded corners (ps), by instance. Needs the SDC read again on the built tree.
proc register_clock_latencies {} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    error "scan: no clock latencies, so the SDC has not been read on the built tree"
  }
  set latencies {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set values [dict values $corners]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set latencies $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    }
  }
  return $latencies
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Leaves in angular order, each {leaf insts}, cut into count groups of about equal size at the
# leaf boundaries. A leaf is split only where it would take a group over its limit.
proc share_leaves {leaves count limits} {
  set total 0
  foreach leaf $leaves {
    incr total [llength [lindex $leaf 1]]
  }
  set groups {}
  set group {}
  set size 0
  set done 0
  foreach leaf $leaves {
    lassign $leaf name insts
    while {[llength $insts] > 0} {
      set k [llength $groups]
      set limit [lindex $limits $k]
      set share [expr {double($total) * ($k + 1) / $count - $done}]
      set whole [llength $insts]
      if {$k == $count - 1 || $size + $whole <= $share} {
        set take $whole
      } elseif {$size > 0 && $share - $size < $size + $whole - $share} {
        set take 0
      } else {
        set take $whole
      }
      if {$k < $count - 1 && $size + $take > $limit} {
        set take [expr {$limit - $size}]
      }
      if {$take > 0} {
        lappend group [list $name [lrange $insts 0 [expr {$take - 1}]]]
        set insts [lrange $insts $take end]
        incr size $take
      }
      if {$k < $count - 1 && ($size >= $share || [llength $insts] > 0)} {
        lappend groups $group
        incr done $size
        set group {}
        set size 0
      }
    }
  }
  lappend groups $group
  return $groups
}

# Pairs {index next} along a path, next empty at the end
proc path_steps {path} {
  set pairs {}
  foreach current $path next [concat [lrange $path 1 end] [list ""]] {
    lappend pairs [list $current $next]
  }
  return $pairs
}

# Re-stitch after the clock tree, each chain {index domain head tail limit} as at placement.
# Flops on one leaf net of the tree are clocked together, so each chain now runs leaf after
# leaf and only its steps between leaves see skew. The leaves of a domain are shared out
# among its chains by angle about the centre, and each chain visits its leaves on a short
# path out from the centre and back. A step onto a leaf clocked later costs weight um for
# each ps, so that the path takes a later clock only where that saves the wire. The chains
# keep their ports.
proc restitch_by_clock_leaf {chains centre sweep_from weight chain_file} {
  set start [expr {$sweep_from * acos(-1) / 180.0}]
  set by_domain [scan_flops_by_domain positions]
  set latency_of [register_clock_latencies]

  set rows {}
  set old_nets {}
  foreach domain [dict keys $by_domain] {
    set flops [dict get $by_domain $domain]
    set own [domain_chains $chains $domain [llength $flops] $centre $start]

    # Leaves in angular order about the centre
    set by_leaf {}
    foreach inst $flops {
      if {![dict exists $latency_of $inst]} {
        error "scan: no clock latency at [$inst getName]"
      }
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf insts} $by_leaf {
      set middle [mean_point [lmap inst $insts {dict get $positions $inst}]]
      set insts [lmap pair [lsort -real -index 1 [lmap inst $insts {
        list $inst [angle_about [dict get $positions $inst] $centre $start]
      }]] {lindex $pair 0}]
      lappend keyed [list $leaf $insts [angle_about $middle $centre $start]]
    }
    set leaves [lmap entry [lsort -real -index 2 $keyed] {lrange $entry 0 1}]
    set groups [share_leaves $leaves [llength $own] [lmap chain $own {lindex $chain 4}]]

    foreach chain $own group $groups {
      lassign $chain index - head tail limit
      set size [tcl::mathop::+ {*}[lmap piece $group {llength [lindex $piece 1]}]]
      if {$size == 0 || $size > $limit} {
        error "scan: chain $index would hold $size flops, against its limit of $limit"
      }

      # Leaves on a short path, out from the centre and back
      set middles {}
      set latencies {}
      foreach piece $group {
        set insts [lindex $piece 1]
        lappend middles [mean_point [lmap inst $insts {dict get $positions $inst}]]
        lappend latencies [expr {[tcl::mathop::+ {*}[lmap inst $insts {dict get $latency_of $inst}]] / [llength $insts]}]
      }
      set path [short_path $middles $centre $centre $latencies $weight]

      # Flops of each leaf on a short path from the last flop towards the next leaf
      set here [scan_end_position $head]
      set order {}
      set latest 0.0
      foreach step [path_steps $path] {
        lassign $step current next
        set insts [lindex $group $current 1]
        if {$next eq ""} {
          set towards [scan_end_position $tail]
        } else {
          set towards [lindex $middles $next]
        }
        set points [lmap inst $insts {dict get $positions $inst}]
        foreach slot [short_path $points $here $towards] {
          lappend order [lindex $insts $slot]
        }
        set here [dict get $positions [lindex $order end]]
        if {$next ne ""} {
          set latest [expr {max($latest, [lindex $latencies $next] - [lindex $latencies $current])}]
        }
      }

      set order [sync_stage_off_end $order]
      lappend rows {*}[stitch_chain $index $domain $head $tail $order old_nets]
      puts [format "scan: chain %d on %s, %d flops on %d leaves, latest step %+.1f ps, %s to %s" \
              $index $domain $size [llength $group] $latest $head $tail]
    }
  }
  puts "scan: [remove_unloaded_cells $old_nets] cells left driving nothing removed"
  write_chain_file $rows $chain_file
}
