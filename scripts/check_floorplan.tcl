# Floorplan and scan targets of one level (LEVEL, RESULTS, SETUP for other settings, and
# SCAN_STAGE=4_cts for the chains after the tree)

set level $::env(LEVEL)
set results $::env(RESULTS)
set setup [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$level/setup.tcl"}]

source flow/grade/grade.tcl
source flow/lib/scan.tcl
source $setup

set passed 0
set failed 0
proc expect {name condition detail} {
  global passed failed
  if {$condition} {
    puts "pass  $name"
    incr passed
  } else {
    puts "FAIL  $name: $detail"
    incr failed
  }
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $block $value}]
}

# Side of the die that a pin touches, and its position along that side
proc pin_place {block bterm} {
  set die [box_um $block [$block getDieArea]]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set shape [box_um $block $box]
  set layer [[$box getTechLayer] getName]
  lassign $shape x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$y1 >= [lindex $die 3]} {
    return [list north $x $layer]
  } elseif {$y0 <= [lindex $die 1]} {
    return [list south $x $layer]
  } elseif {$x1 >= [lindex $die 2]} {
    return [list east $y $layer]
  }
  return [list west $y $layer]
}

# Every port that matches one of the patterns lies on one of the sides, within that side's
# range (um along it), on one of the layers
proc expect_pins {block name patterns ranges layers} {
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    lassign [pin_place $block $bterm] side along layer
    if {![dict exists $ranges $side] || $layer ni $layers} {
      lappend faults [format "%s on %s at %.2f on %s" $port $side $along $layer]
      continue
    }
    lassign [dict get $ranges $side] from to
    if {$along < $from || $along > $to} {
      lappend faults [format "%s on %s at %.2f on %s" $port $side $along $layer]
    }
  }
  if {$count == 0} {
    lappend faults "no port matches $patterns"
  }
  expect "pins: $name" [expr {[llength $faults] == 0}] \
    "[llength $faults] pins off [dict keys $ranges] on $layers, such as [lrange $faults 0 2]"
}

# Buffers, hold delay cells and inverters pass a scan path
proc scan_path_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# Net behind the path cells that drive this one, and the inverters on the way
proc source_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![scan_path_cell [$driver getInst]]} {
      break
    }
    incr inversions [inverts [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inversions]
}

# Ports and instance pins that a net reaches through path cells, each with the inverters
# on the way
proc sinks_of {net} {
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict set sinks [$bterm getName] $inversions
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_path_cell $inst]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [inverts $inst]}]]
      } else {
        dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" $inversions
      }
    }
  }
  return $sinks
}

# Names of the ports on a net
proc port_names {net} {
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap bterm [$net getBTerms] {$bterm getName}]
}

# Specification
set spec_layers [dict create output_port {M2 M6} routing_unit {M2 M7}]
set spec_chains [dict create output_port 12 routing_unit 16]
set spec_utilization 46.0
set spec_halo 2.0
set spec_channel 24.0
set spec_chain_limit 500
set spec_plain_channel 12.0
set spec_arm_width 36.0

# Settings
expect "settings: routing layers" [expr {$routing_layers eq [dict get $spec_layers $level]}] \
  "$routing_layers, the specification gives [dict get $spec_layers $level]"
expect "settings: macro halo" [expr {$macro_halo >= $spec_halo}] "$macro_halo um, at least $spec_halo"
expect "settings: chain limit" [expr {$scan_limit <= $spec_chain_limit}] "$scan_limit flops, at most $spec_chain_limit"
expect "settings: chain count" [expr {[llength $scan_chains] == [dict get $spec_chains $level]}] \
  "[llength $scan_chains] chains, the specification gives [dict get $spec_chains $level]"
if {$level eq "output_port"} {
  expect "settings: utilization target" [expr {$utilization_target == $spec_utilization}] \
    "$utilization_target%, the specification gives $spec_utilization%"
  expect "settings: bank channel" [expr {$bank_channel >= $spec_channel}] "$bank_channel um, at least $spec_channel"
} else {
  expect "settings: edge channel" [expr {$edge_channel <= $spec_plain_channel}] \
    "$edge_channel um, at most $spec_plain_channel"
  expect "settings: arm width" [expr {$arm_width >= $spec_arm_width}] "$arm_width um, at least $spec_arm_width"
}

# The tree stage stitches the chains again, so after it only the chains are checked, against
# that stage's own chain list. The floorplan targets are held on the placed design.
set stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "3_place"}]
set block [open_block $results/$stage.odb]

if {$stage eq "3_place"} {
  # Utilization at the start, cells after the scan swap and macros over the core
  set start [open_block $results/2_floorplan.odb]
  set core [box_um $start [$start getCoreArea]]
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  set used 0.0
  set functional_flops 0
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
      incr functional_flops
    }
    if {![string match TAPCELL* [$master getName]]} {
      set used [expr {$used + [um $start [$master getWidth]] * [um $start [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $used / $core_area}]
  if {$level eq "output_port"} {
    expect "utilization at the start" [expr {abs($utilization - $spec_utilization) <= 0.5}] \
      [format "%.2f%%, the specification gives %.1f%%" $utilization $spec_utilization]
  } else {
    puts [format "info  utilization at the start %.2f%%" $utilization]
  }
  expect "scan swap" [expr {$functional_flops == 0}] "$functional_flops DFFHQN flops left after the floorplan"

  # Keep-outs of the floorplan
  set partial {}
  set soft {}
  foreach blockage [$start getBlockages] {
    set box [box_um $start [$blockage getBBox]]
    if {[$blockage isSoft]} {
      lappend soft $box
    } elseif {[$blockage getMaxDensity] > 0} {
      lappend partial [list $box [$blockage getMaxDensity]]
    }
  }

  # Placed design
  set die [box_um $block [$block getDieArea]]
  set core [box_um $block [$block getCoreArea]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # Halos: no standard cell within the halo of a macro
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
      lassign [box_um $block [$macro getBBox]] m0 n0 m1 n1
      if {$x1 > $m0 - $spec_halo + 0.001 && $x0 < $m1 + $spec_halo - 0.001 &&
          $y1 > $n0 - $spec_halo + 0.001 && $y0 < $n1 + $spec_halo - 0.001} {
        lappend intruders "[$inst getName] by [$macro getName]"
      }
    }
  }
  expect "halos: no cell within $spec_halo um of a macro" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells, such as [lrange $intruders 0 2]"

  if {$level eq "output_port"} {
    # Banks in two columns of two against the east side, pins facing west, with the channel
    set banks [lmap macro $macros {
      if {[[$macro getMaster] getName] ne $bank_master} continue
      set macro
    }]
    expect "banks: four" [expr {[llength $banks] == 4}] "[llength $banks] banks"
    set columns {}
    set faces {}
    foreach bank $banks {
      lassign [box_um $block [$bank getBBox]] x0 y0 x1 y1
      dict lappend columns [format %.3f $x0] $bank
      if {[$bank getOrient] ni {R0 MX}} {
        lappend faces "[$bank getName] [$bank getOrient]"
      }
    }
    expect "banks: pin edges face west" [expr {[llength $faces] == 0}] $faces
    set lefts [lsort -real [dict keys $columns]]
    expect "banks: two columns of two" [expr {[llength $lefts] == 2 &&
      [llength [dict get $columns [lindex $lefts 0]]] == 2 && [llength [dict get $columns [lindex $lefts 1]]] == 2}] \
      "columns at $lefts"
    if {[llength $lefts] == 2} {
      set width [um $block [[[lindex $banks 0] getMaster] getWidth]]
      set channel [expr {[lindex $lefts 1] - [lindex $lefts 0] - $width}]
      expect "banks: channel between the columns" [expr {$channel >= $spec_channel - 0.001}] \
        [format "%.2f um, at least %.1f" $channel $spec_channel]
      expect "banks: eastern column flush with the core" \
        [expr {abs([lindex $lefts 1] + $width - [lindex $core 2]) < 0.001}] \
        [format "east edge at %.3f, core at %.3f" [expr {[lindex $lefts 1] + $width}] [lindex $core 2]]
      set covered 0
      foreach item $partial {
        lassign [lindex $item 0] b0 - b1 -
        if {$b0 >= [lindex $lefts 0] + $width - 0.001 && $b1 <= [lindex $lefts 1] + 0.001} {
          set covered 1
        }
      }
      expect "keep-outs: channel density limited" $covered "no partial blockage over the channel"
    }

    # Inner sides near the north-west corner, links on the south side near the east end
    set reach 70.0
    set top [lindex $die 3]
    set inner [dict create north [list 0 $reach] west [list [expr {$top - $reach}] $top]]
    expect_pins $block "east and west source buses" {src_east_* src_west_*} [dict filter $inner key north] {M4 M5 M6}
    expect_pins $block "north and south source buses" {src_north_* src_south_*} [dict filter $inner key west] {M4 M5 M6}
    expect_pins $block "clocks, resets, ring, credit level and scan" \
      {clk ring_clk rst_n ring_rst_n core_rst_ring_n ring_rst_core_n ring_* credit_level* scan_*} $inner {M4 M5 M6}
    expect_pins $block "links" {link_*} [dict create south [list [expr {[lindex $die 2] / 2}] [lindex $die 2]]] {M4 M5 M6}
  } else {
    # Partitions in the quadrants, each with its own north-west corner at the centre
    set centre [expr {[lindex $die 2] / 2}]
    set quadrants {u_port_east {R0 1 -1} u_port_north {MX 1 1} u_port_west {R180 -1 1} u_port_south {MY -1 -1}}
    dict for {name expected} $quadrants {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        expect "partitions: $name" 0 "missing"
        continue
      }
      lassign $expected orient sx sy
      lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
      set gap_x [expr {$sx > 0 ? $x0 - $centre : $centre - $x1}]
      set gap_y [expr {$sy > 0 ? $y0 - $centre : $centre - $y1}]
      expect "partitions: $name" [expr {[$inst getOrient] eq $orient && $gap_x > 0 && $gap_y > 0}] \
        "[$inst getOrient] at [list $x0 $y0], expected $orient in its quadrant"
      lappend arms [expr {2 * $gap_x}] [expr {2 * $gap_y}]
      set edge [expr {min($sx > 0 ? [lindex $die 2] - $x1 : $x0, $sy > 0 ? [lindex $die 3] - $y1 : $y0)}]
      expect "channels: $name to the die edge" [expr {$edge <= $spec_plain_channel}] [format "%.2f um" $edge]
    }
    expect "channels: arms" [expr {[tcl::mathfunc::min {*}$arms] >= $spec_arm_width - 0.2}] "arms of $arms um"

    # Four register files in each arm, pins towards the centre or the open side
    foreach direction {east west north south} {
      set files [lsearch -all -inline [lmap macro $macros {$macro getName}] u_input_$direction.*]
      set outside {}
      foreach name $files {
        lassign [box_um $block [[$block findInst $name] getBBox]] x0 y0 x1 y1
        set in_arm [expr {$direction in {east west} ?
          ($y0 >= $centre - $arm_width / 2 && $y1 <= $centre + $arm_width / 2) :
          ($x0 >= $centre - $arm_width / 2 && $x1 <= $centre + $arm_width / 2)}]
        if {!$in_arm} {
          lappend outside $name
        }
      }
      expect "register files: $direction arm" [expr {[llength $files] == 4 && [llength $outside] == 0}] \
        "[llength $files] found, outside the arm: $outside"
    }

    # Pins on their own edges
    set low [expr {$centre - $arm_width / 2}]
    set high [expr {$centre + $arm_width / 2}]
    set size [lindex $die 2]
    foreach direction {east west north south} layers {{M4 M6} {M4 M6} {M5 M7} {M5 M7}} {
      expect_pins $block "$direction input link at its arm" [list ${direction}_in_*] \
        [dict create $direction [list $low $high]] $layers
    }
    expect_pins $block "north output link near the north-east corner" {north_out_*} [dict create north [list $high $size]] {M5 M7}
    expect_pins $block "south output link near the south-west corner" {south_out_*} [dict create south [list 0 $low]] {M5 M7}
    expect_pins $block "east output link near the south-east corner" {east_out_*} [dict create east [list 0 $low]] {M4 M6}
    expect_pins $block "west output link near the north-west corner" {west_out_*} [dict create west [list $high $size]] {M4 M6}
    expect_pins $block "ring at the south-west corner" {ring_*} \
      [dict create west [list 0 $spec_plain_channel] south [list 0 $spec_plain_channel]] {M4 M5 M6 M7}
    expect_pins $block "clock and reset at the middle of the south edge" {clk rst_n} \
      [dict create south [list [expr {$centre - 2}] [expr {$centre + 2}]]] {M5 M7}
    expect_pins $block "scan on the south edge" {scan_*} [dict create south [list 0 $size]] {M5 M7}

    set covered [expr {[llength $soft] > 0}]
    expect "keep-outs: edge channel kept for wiring" $covered "no soft blockage in the edge channel"
  }

  # Pin layers within the level's routing layers
  set top_layer [lindex $routing_layers 1]
  set high_pins {}
  set tech [[$block getDb] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high_pins [$bterm getName]
    }
  }
  expect "layers: signal pins at or below $top_layer" [expr {[llength $high_pins] == 0}] [lrange $high_pins 0 4]
}

# Scan chains: count, length, one domain each, connected flop to flop, and every scan flop in one
set chains {}
set handle [open $results/$stage.scan]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain domain position name
  dict lappend chains $chain [list $domain $name]
}
close $handle
expect "scan: chain count" [expr {[dict size $chains] == [dict get $spec_chains $level]}] \
  "[dict size $chains] chains, the specification gives [dict get $spec_chains $level]"

# Our own chains run between scan_in_top and scan_out_top at the top
set scan_ports [expr {$level eq "routing_unit" ? {scan_in_top scan_out_top} : {scan_in scan_out}}]
lassign $scan_ports head_port tail_port

# Repair puts buffers and hold delay cells (HB4xp67) between a QN and the next SI, and may
# put inverters there. Every SDFH stage and every inverter flips the data, so we count both
# for the polarity of each chain from port to port.
set long {}
set sync_ends {}
set mixed {}
set broken {}
set seen {}
set inverting 0
set inverters 0
dict for {chain members} $chains {
  set flops [lsearch -all -inline -not -index 1 $members */*]
  set length [llength $flops]
  if {$length > $spec_chain_limit} {
    lappend long "$chain ($length)"
  }
  set flips $length
  set previous ""
  foreach member $flops {
    lassign $member domain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend broken "$chain: $name missing"
      continue
    }
    dict set seen $name 1
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ne $domain} {
      lappend mixed "$chain: $name on $clock"
    }
    lassign [source_net [[$inst findITerm SI] getNet]] input inversions
    incr flips $inversions
    incr inverters $inversions
    if {$previous eq ""} {
      if {"$head_port\[$chain\]" ni [port_names $input]} {
        lappend broken "$chain: $name is not fed from $head_port\[$chain\]"
      }
    } elseif {$input eq "NULL" || $input ne [[$previous findITerm QN] getNet]} {
      lappend broken "$chain: [$previous getName] does not feed $name"
    }
    set previous $inst
  }
  if {$previous ne "" && [sync_first_stage $previous]} {
    lappend sync_ends "$chain: [$previous getName]"
  }
  if {$previous ne ""} {
    set tail "$tail_port\[$chain\]"
    set sinks [sinks_of [[$previous findITerm QN] getNet]]
    if {[dict exists $sinks $tail]} {
      incr flips [dict get $sinks $tail]
      incr inverters [dict get $sinks $tail]
    } else {
      lappend broken "$chain: [$previous getName] does not reach $tail"
    }
  }
  incr inverting [expr {$flips % 2}]
}
puts "info  scan: $inverting of [dict size $chains] chains invert from port to port, inverters on the chains: $inverters"

# The partitions' chains pass straight through the top, scan_in[12p + i] to scan_out[12p + i]
if {$level eq "routing_unit"} {
  foreach partition {east west north south} p {0 1 2 3} {
    for {set i 0} {$i < 12} {incr i} {
      set chain [expr {12 * $p + $i}]
      set scan_in [$block findITerm "u_port_$partition/scan_in\[$i\]"]
      set scan_out [$block findITerm "u_port_$partition/scan_out\[$i\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend broken "u_port_$partition has no scan pins of chain $i"
        continue
      }
      if {"scan_in\[$chain\]" ni [port_names [lindex [source_net [$scan_in getNet]] 0]]} {
        lappend broken "u_port_$partition/scan_in\[$i\] is not fed from scan_in\[$chain\]"
      }
      if {![dict exists [sinks_of [$scan_out getNet]] "scan_out\[$chain\]"]} {
        lappend broken "u_port_$partition does not reach scan_out\[$chain\]"
      }
    }
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    incr unchained
  }
}
expect "scan: at most $spec_chain_limit flops a chain" [expr {[llength $long] == 0}] $long
expect "scan: one clock domain a chain" [expr {[llength $mixed] == 0}] [lrange $mixed 0 2]
expect "scan: chains connected in order" [expr {[llength $broken] == 0}] [lrange $broken 0 2]
expect "scan: no chain ends on a synchronizer's first stage" [expr {[llength $sync_ends] == 0}] $sync_ends
expect "scan: every scan flop on a chain" [expr {$unchained == 0}] "$unchained flops on no chain"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
