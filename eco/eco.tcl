source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE_ODB)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(RDIR_FLOW)/eco_route.tcl
source $::env(RDIR_ROOT)/eco/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1 }
  if {[llength [$net getGuides]]} { set guided 1 }
}

# BASE
set base_cells [cell_places $block]
set base_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  lappend base_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Layer capacities as in the base; the M7 tracks that the base held back in channels 0 and 1 are the ECO's
foreach {layer adjustment} {M2 0.45 M3 0.40 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# BASE TIMING
# In a session of its own, because parasitics estimated ahead of the edits leave the resizer an
# inconsistent state (EST-0104)
if {$::env(ECO_UNTIL) eq "base"} {
  if {$routed} {
    read_extraction $::env(OBJECTS_DIR)/eco_base.spef
  } else {
    if {!$guided} { log_cmd global_route }
    estimate_parasitics -global_routing
  }
  report_budgets base
  exit
}

# A base with global routes only is routed globally again in this session, so that the incremental route
# of the ECO's nets sees the usage of all the others
if {!$routed} { log_cmd global_route }

# The base's hold buffers between llc_ready and its input buffer go, because the chain delays it by far more.
# They go ahead of the incremental route: removed inside it, the router cannot join the merged net's routes
# and stops (GRT-0703). The merged net is routed again with the chain, whose pins it gains.
set hold_buffers {}
set net [[$block findBTerm llc_ready] getNet]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match hold* [$inst getName]]} break
  lappend hold_buffers [$inst getName]
  set net [[$inst findITerm Y] getNet]
}
if {[llength $hold_buffers]} { remove_buffers {*}$hold_buffers }
puts "ECO: [llength $hold_buffers] hold buffers removed from llc_ready"

log_cmd global_route -start_incremental

# RESERVED CHANNELS
# The partial placement blockages of the base, west to east: way-pair channels 0 and 1
set channels {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density <= 0 || $density >= 100} continue
  $blockage setSoft
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels [lsort -integer -index 0 $channels]
if {[llength $channels] != 2} { error "expected the two reserved channels, found [llength $channels]" }

# LLC PINS
# West to east in command bit order: llc_data[0] to [36] at the mouth of channel 0, then llc_data[37] to [71],
# llc_valid and llc_ready at the mouth of channel 1, which puts the handshake nearest the output buffer
set llc_pins {}
for {set bit 0} {$bit < 72} {incr bit} { lappend llc_pins "llc_data\[$bit\]" }
lappend llc_pins llc_valid llc_ready
set per_mouth 37
set pin_pitch [expr {0.384 * $dbu}]
set tracks [$block findTrackGrid [[$db getTech] findLayer M5]]
lassign [$tracks getGridX] track_origin track_next
set track_pitch [expr {$track_next - $track_origin}]

set pin_place {}
set index 0
foreach name $llc_pins {
  if {[llength [get_ports $name]] != 1} { error "$name is not a port of the design" }
  set channel [lindex $channels [expr {$index / $per_mouth}]]
  lassign $channel x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0 + ($index % $per_mouth - ($per_mouth - 1) / 2.0) * $pin_pitch}]
  set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] 0] -pin_size {0.024 0.240} \
    -force_to_die_boundary
  dict set pin_place $name [list $x [$core yMin] $y2]
  incr index
}

# REPEATERS
# Each net runs from its cells up or down to the rows just above the comb, west along them, and down its
# channel to the pin, with a repeater every 55 um at most. The port keeps its net, and the cells' pins
# move to a new net at the far end of the chain.
# llc_ready's chain feeds the output buffer's load enable, whose logic after the port takes about 285 ps at SS,
# and with BUFx4 repeaters it missed by 4.1 ps after the threshold swaps in run r30's ECO revision (220 swaps,
# 14 paths with no stage left). With BUFx6f SLVT repeaters on the same routes and parasitics, timed by the
# sign-off extraction of that run, the worst path met by 62.9 ps; BUFx8 gave 32.6 and BUFx10 49.4, since the
# fast buffers switch sooner into the same wire.
set repeater_master [$db findMaster BUFx4_ASAP7_75t_L]
set ready_master [$db findMaster BUFx6f_ASAP7_75t_SL]
if {$repeater_master eq "NULL" || $ready_master eq "NULL"} { error "a repeater master is missing" }
set spacing [expr {55 * $dbu}]
set above_comb [expr {round(1.08 * $dbu)}]
set wanted {}

proc far_end {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} { lassign [center [[$iterm getInst] getBBox]] pin_x pin_y }
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  if {$count == 0} { error "net [$net getName] reaches no cell" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc along {points distance} {
  lassign $points x1 y1
  foreach {x2 y2} [lrange $points 2 end] {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length && $length > 0} {
      set part [expr {double($distance) / $length}]
      return [list [expr {round($x1 + $part * ($x2 - $x1))}] [expr {round($y1 + $part * ($y2 - $y1))}]]
    }
    set distance [expr {$distance - $length}]
    lassign [list $x2 $y2] x1 y1
  }
  return [list $x1 $y1]
}

foreach name $llc_pins {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  lassign [dict get $pin_place $name] pin_x pin_y channel_top
  set turn_y [expr {$channel_top + $above_comb}]
  lassign [far_end $port_net] far_x far_y
  set points [list $far_x $far_y $far_x $turn_y $pin_x $turn_y $pin_x $pin_y]
  set length [expr {abs($turn_y - $far_y) + abs($far_x - $pin_x) + $turn_y - $pin_y}]
  set count [expr {int(ceil(double($length) / $spacing)) - 1}]
  if {$count < 1} continue
  set label [regsub -all {\[(\d+)\]} $name {_\1}]
  set master [expr {$name eq "llc_ready" ? $ready_master : $repeater_master}]

  set previous [odb::dbNet_create $block "llc_wire_${label}_0"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  for {set k 1} {$k <= $count} {incr k} {
    set inst [odb::dbInst_create $block $master "llc_repeater_${label}_$k"]
    set next [expr {$k == $count ? $port_net : [odb::dbNet_create $block "llc_wire_${label}_$k"]}]
    [$inst findITerm [expr {$input ? "Y" : "A"}]] connect $previous
    [$inst findITerm [expr {$input ? "A" : "Y"}]] connect $next
    lassign [along $points [expr {$k * $length / ($count + 1)}]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set wanted [$inst getName] [list $x $y]
    set previous $next
  }
}
global_connect
puts "ECO: [llength $llc_pins] LLC pins on the south edge, [dict size $wanted] repeaters"

# LEGALIZATION
legalize_new_cells $block $base_cells
report_displacement $block $wanted

# GLOBAL ROUTE
# The router destroys the wires of every net whose pins changed or moved, and routes those nets again.
# Resistance-aware routing takes the LLC chains up to M6 and M7. Without it, run r15's trial on a placed
# base routed them on M3 to M5 round the crowded rows above the comb, and a chain took 535 ps against 354.
log_cmd global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
report_budgets "repeaters"
report_llc_routes $block $llc_pins $channels

# TIMING
# No repair here. In this session only the changed nets have parasitics, and repair on global-route
# parasitics chased the estimate's own hold misses over the whole block (902 buffers in the trial on run
# r15's final layout). The routed ECO is repaired by threshold swaps after its detailed route.
set cell_limit 1500
set changed [report_changes $block $base_cells]
report_checks -to [get_ports {llc_valid llc_data[*]}] -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -from [get_ports llc_ready] -path_delay max -corner slow -fields {fanout cap slew} -digits 1
if {$changed > $cell_limit} { puts "ECO FAIL: $changed cells added or moved, limit $cell_limit" }

if {$::env(ECO_UNTIL) eq "grt"} {
  write_db $::env(RESULTS_DIR)/eco_grt.odb
  exit
}
if {$changed > $cell_limit} { error "the ECO added or moved $changed cells" }

# DETAILED ROUTE
# Only the nets that the global route left open are routed; every other wire is held as the base has it
set_thread_count $::env(NUM_CORES)
open_nets_at_new_cells $block $base_cells 0.1
route_open_nets $block -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
# The gaps are filled as in the base, and each filler that stands where the base had the same filler, in the
# same place, takes that filler's name again, so that only the fill beside the ECO's cells is new. Putting
# the base's fill back ahead of filler_placement, as run r23 did, gave 124,374 overlaps: the filler
# placement read the put-back fill as free room and filled over it (DPL-0005).
filler_placement $::env(FILL_CELLS)
set base_at {}
foreach fill $base_fill {
  lassign $fill name master x y orient
  dict set base_at "[$master getName] $x $y $orient" $name
}
set kept 0
set fillers 0
set moves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  incr fillers
  set key "[[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
  if {![dict exists $base_at $key]} continue
  set name [dict get $base_at $key]
  if {[$inst getName] eq $name} {
    incr kept
  } else {
    lappend moves $inst $name
  }
}
# The filler placement names its cells by row and count, so a base name may be held by another new filler:
# those are renamed apart first
set spare 0
foreach {inst name} $moves { $inst rename "eco_fill_move_[incr spare]" }
foreach {inst name} $moves {
  set holder [$block findInst $name]
  if {$holder ne "NULL"} { $holder rename "eco_fill_[incr spare]" }
  $inst rename $name
  incr kept
}
set renamed $kept
puts "ECO fill: $renamed of $fillers fill cells stand as in the base and keep its names ([llength $base_fill] in the base)"
global_connect
check_placement

# EXTRACTION
# The routed ECO is extracted here. Its timing is repaired by threshold swaps in sessions of their own
# (eco/swap.tcl), which read these parasitics ahead of the constraints, as sign-off does. The budgets below
# count from the register that this session's constraints chose before any parasitics were read.
read_extraction $::env(OBJECTS_DIR)/eco_final.spef
report_budgets "detailed route"
write_db $::env(RESULTS_DIR)/eco_route.odb
