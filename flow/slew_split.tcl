# SIGNAL REPEATERS
# Part of the base's ECO stage (flow/eco.tcl), on the routed database and its extraction.
#
# The resizer judges a net that it repairs by the placement estimate, which reads a long wire on the lower
# layers far too kindly. In run r30 the second round's repair_design left two pins over the libraries'
# 320 ps slew limit at the slow corner, both on net11109: a BUFx3 at x = 179 um drives a NAND2 beside it
# and two gates 80 um to the west through 38 fF of wire, and the far pins read 324 ps in sign-off's
# extraction, 151 ps at the driver. The slew there is the wire's own: a stronger driver or a repeater at
# the far loads leaves the whole wire's resistance in front of them. Such a net gets a repeater halfway
# between its driver and the centre of its far loads, which then hang on the repeater, so that each half
# of the wire carries about a quarter of the delay.
#
# A net is taken when a pin on it reads at least goal_ps by the extraction. Loads further than reach_um
# from the driver (Manhattan distance) are the far ones; a net without any, a net with no single cell
# driver, and clock nets (flow/clock_split.tcl) are left as they are and listed.

proc iterm_place {iterm dbu} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Nets with an input pin at goal_ps or more, with their worst slew in ps
proc signal_nets_over {goal_ps} {
  set worst {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew < $goal_ps} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
  }
  return $worst
}

# Returns the number of repeaters added. The split nets lose their wires, to be routed again.
proc split_slow_nets {block goal_ps reach_um master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set over [signal_nets_over $goal_ps]
  puts "Slew split: [dict size $over] signal nets with a pin at $goal_ps ps or more at the slow corner"
  set added 0
  dict for {name slew} $over {
    set net [sta::sta_to_db_net [get_nets $name]]
    if {[$net getSigType] eq "CLOCK"} {
      puts [format "Slew split: %s (%.1f ps) is a clock net, left to the clock split" $name $slew]
      continue
    }
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      puts [format "Slew split: %s (%.1f ps) has no single cell driver, left as it is" $name $slew]
      continue
    }
    set driver [lindex $drivers 0]
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [iterm_place $driver $dbu] dx dy
    set far {}
    set fx 0.0
    set fy 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [iterm_place $iterm $dbu] x y
      if {abs($x - $dx) + abs($y - $dy) <= $reach_um} continue
      lappend far $iterm
      set fx [expr {$fx + $x}]
      set fy [expr {$fy + $y}]
    }
    if {![llength $far]} {
      puts [format "Slew split: %s (%.1f ps) has no load further than %.0f um from its driver, left as it is" \
        $name $slew $reach_um]
      continue
    }
    set fx [expr {$fx / [llength $far]}]
    set fy [expr {$fy / [llength $far]}]
    set mx [expr {($dx + $fx) / 2}]
    set my [expr {($dy + $fy) / 2}]
    incr added
    set repeater [odb::dbInst_create $block $master "slewsplit_$added"]
    set far_net [odb::dbNet_create $block "net_slewsplit_$added"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    $repeater setLocation [expr {round($mx * $dbu) - [$master getWidth] / 2}] \
                          [expr {round($my * $dbu) - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts [format "Slew split: %s (%.1f ps), driver at (%.1f, %.1f), %d of %d loads beyond %.0f um round (%.1f, %.1f), %s at (%.1f, %.1f)" \
      $name $slew $dx $dy [llength $far] $loads $reach_um \
      $fx $fy $master_name $mx $my]
  }
  puts "Slew split: $added repeaters added"
  return $added
}
