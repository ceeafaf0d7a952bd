# CLOCK LEAF SPLIT
# Part of the base's ECO stage (flow/eco.tcl), on the routed database and its extraction.
#
# Sign-off allows 60 ps of slew at the typical corner on each clock pin. Run r24 read 134.4 ps on 80 of
# 9,146 pins, all behind a few leaf nets that the tree builder gave sinks in two or three places far
# apart: clknet_leaf_62_clk_regs has 25 sinks, 14 round x = 178 um and 11 round x = 227 um, with its
# BUFx12 driver at x = 222 um, and its route runs 45 um across the block on M2 to M4 to reach the west
# group. Those far sinks sit behind the wire's resistance. Each such net is split by place: every group of
# its sinks but the one nearest the driver gets a clone of the driver beside it, fed from the driver's own
# input net, so that the level count down the tree stays as it was.
#
# A net is split when a pin on it reads more than the goal at the slow corner. Sign-off's slew at the slow
# corner was 1.02 to 1.22 times that at the typical corner on run r24's clock pins over 45 ps (1.08 on
# average), so the goal of 52 ps at the slow corner leaves about 10 ps under the limit at the typical one.
# A group is split again at the widest gap along its longer side while its sinks span more than the given
# half-perimeter, or while a gap along that side is wider than a given gap (in run r24,
# clknet_leaf_44_clk_regs spans 39.3 um, with 18 sinks round x = 147 um and 7 round x = 172 um, and read
# 86.7 ps at the slow corner). Some leaf nets have all their sinks together but their driver 25 to 40 um away (in run
# r24, clknet_4_8__leaf_dir_ctrl.g_pair[3].way_pair.a_clock: 12 sinks round x = 177 um, driver at x =
# 205 um, 72.8 ps at the slow corner): a group whose centre lies further from the driver than the reach
# gets a clone too, and a driver left without sinks is removed.
#
# The clock gates drive their registers directly (flow/pre_cts.tcl), so a gate's net is a leaf net too, and
# a gate's clones take its clock, enable and test enable nets. The gate keeps its cell: made an ICGx8DC
# (5.9 fF on its clock pin against 2.2), 232 gates and their clones overloaded the nets that feed them in
# run r30, with 394 ps of slew at a clone's clock pin and 438 ps on the test enable nets after the route.

# Sinks as {iterm x y}, split by place into groups that each span at most span_um (half-perimeter) and have
# no gap of gap_um or more between neighbours along their longer side
proc clock_sink_groups {sinks span_um gap_um} {
  if {[llength $sinks] < 2} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set widest -1
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  if {$dx + $dy <= $span_um && $widest < $gap_um} { return [list $sinks] }
  return [concat [clock_sink_groups [lrange $sorted 0 $cut-1] $span_um $gap_um] \
                 [clock_sink_groups [lrange $sorted $cut end] $span_um $gap_um]]
}

proc clock_group_centre {group} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Nets that drive a register or macro clock pin over the goal, with their worst slew in ps
proc clock_nets_over {goal_ps} {
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $goal_ps} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
  }
  return $worst
}

# Splits the nets over the goal; returns the wires that the split opened. Each opened net (the split leaf
# net, the driver's input net and the new nets) must be routed again.
proc split_clock_leaves {block goal_ps span_um gap_um reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set over [clock_nets_over $goal_ps]
  puts "Clock split: [dict size $over] leaf nets with a clock pin over $goal_ps ps at the slow corner"
  set clones 0
  set removed 0
  set opened {}
  dict for {name slew} $over {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
      puts [format "Clock split: %s (%.1f ps) has no cell driver, left as it is" $name $slew]
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set inputs [lmap mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set mterm
    }]
    if {!([llength $inputs] == 1 && [string match BUF* [$master getName]]) && ![string match ICG* [$master getName]]} {
      puts [format "Clock split: %s (%.1f ps) is driven by %s, neither a buffer nor a clock gate, left as it is" \
        $name $slew [$master getName]]
      continue
    }
    set input_nets [lmap mterm $inputs { [$driver_inst findITerm [$mterm getName]] getNet }]
    set groups [clock_sink_groups $sinks $span_um $gap_um]
    lassign [$driver getAvgXY] found dx dy
    set dx [expr {double($dx) / $dbu}]
    set dy [expr {double($dy) / $dbu}]
    set kept -1
    set nearest Inf
    set index 0
    foreach group $groups {
      lassign [clock_group_centre $group] gx gy
      set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set kept $index
      }
      incr index
    }
    if {$nearest > $reach_um} { set kept -1 }
    if {[llength $groups] < 2 && $kept == 0} {
      puts [format "Clock split: %s (%.1f ps), %d sinks within %.0f um and %.1f um from the driver, left as it is" \
        $name $slew [llength $sinks] $span_um $nearest]
      continue
    }
    set index 0
    set moved 0
    foreach group $groups {
      if {$index == $kept} {
        incr index
        continue
      }
      incr index
      incr clones
      set clone [odb::dbInst_create $block $master "clksplit_$clones"]
      set clone_net [odb::dbNet_create $block "clknet_split_$clones"]
      $clone_net setSigType CLOCK
      foreach mterm $inputs input_net $input_nets { [$clone findITerm [$mterm getName]] connect $input_net }
      [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
        incr moved
      }
      lassign [clock_group_centre $group] gx gy
      $clone setLocation [expr {round($gx * $dbu) - [$master getWidth] / 2}] \
                         [expr {round($gy * $dbu) - [$master getHeight] / 2}]
      $clone setPlacementStatus PLACED
      lappend opened $clone_net
    }
    puts [format "Clock split: %s (%.1f ps, %d sinks) in %d groups, nearest %.1f um from the driver, %d sinks moved to clones of %s" \
      $name $slew [llength $sinks] [llength $groups] $nearest $moved [$master getName]]
    lappend opened {*}$input_nets
    if {$kept < 0} {
      # The driver drives nothing now: it goes, with its net
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
      incr removed
    } else {
      lappend opened $net
    }
  }
  set destroyed 0
  foreach net [lsort -unique $opened] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Clock split: $clones clones added, $removed drivers removed, $destroyed wires opened"
  return $clones
}
