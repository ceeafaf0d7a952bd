set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]

set dir_height [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getHeight]]
set rtb_width [ord::dbu_to_microns [[$db findMaster fakeram_256x64] getWidth]]
set rtb_height [ord::dbu_to_microns [[$db findMaster fakeram_256x64] getHeight]]

# Replica tag group: two facing pairs, each two macros across a 15 um channel, 2 um apart
set rtb_group_width [expr {4 * $rtb_width + 2 * 15.0 + 2.0}]
set keepout_size 15.0
set clearance 4.0

# Track grid of the pin layers, M4 (east-west) and M5 (north-south) alike; hooks run inside a proc, hence '::'
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pin_length 0.240
set ::pin_width 0.024
set ::pin_die [list $die_ux $die_uy]
set track_pitch $::pin_track_pitch

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc snap {value} {
  return [expr {$::pin_track_offset + round(($value - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}]
}

# Pins along one edge from a start coordinate, in list order; empty names leave a gap of one pitch
proc place_edge {edge names start step} {
  lassign $::pin_die die_ux die_uy
  set pin_length $::pin_length
  set pin_width $::pin_width
  set position $start
  foreach name $names {
    if {$name ne ""} {
      if {[llength [get_ports $name]] != 1} { error "pin $name is not a port of the design" }
      switch $edge {
        north { place_pin -pin_name $name -layer M5 -location [list [snap $position] $die_uy] -pin_size [list $pin_width $pin_length] -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer M4 -location [list $die_ux [snap $position]] -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
        west  { place_pin -pin_name $name -layer M4 -location [list 0 [snap $position]] -pin_size [list $pin_length $pin_width] -force_to_die_boundary }
      }
    }
    set position [expr {$position + $step}]
  }
}

# NORTH: mesh stop
# Inbound first, west of center above the issue logic, then outbound, which ends short of the replica tag group.
set mesh_in [concat mesh_in_valid [bus mesh_in_flit 128] {"" ""} [bus mesh_in_credit 3]]
set mesh_out [concat [bus mesh_out_credit 2] {"" ""} mesh_out_valid [bus mesh_out_flit 96] [bus mesh_out_mask 64]]
set north [concat $mesh_in {"" "" "" "" "" "" "" ""} $mesh_out]
set north_room [expr {$core_ux - $rtb_group_width - $clearance - ($core_lx + $clearance)}]
set north_pitch [expr {$track_pitch * floor($north_room / [llength $north] / $track_pitch)}]
if {$north_pitch < 2 * $track_pitch} { error "north edge holds [llength $north] pins in $north_room um" }
set north_start [expr {$core_lx + $clearance + ($north_room - $north_pitch * [llength $north]) / 2}]
place_edge north $north $north_start $north_pitch

# CLOCK: the north edge point nearest the centre of the clock sinks, x 128.6 um by flow/clock_centre.py on the
# placement of run r29 (y 111.1 um, 59.0 um below the north edge; east 124.3, south 111.1 and west 128.6 um
# away), midway between the two north pins nearest it. The pin no longer enters mid-west, 250 um from the
# replica tag group's registers.
set clock_centre_x 128.6
set clock_slot [expr {round(($clock_centre_x - $north_start) / $north_pitch - 0.5)}]
if {$clock_slot < 0 || $clock_slot + 1 >= [llength $north] || [lindex $north $clock_slot] eq "" || [lindex $north [expr {$clock_slot + 1}]] eq ""} {
  error "the clock pin's place at x $clock_centre_x is not between two north pins"
}
place_edge north clk [expr {$north_start + ($clock_slot + 0.5) * $north_pitch}] 0

# EAST: LLC pipeline, within 36 um in the middle between the keep-out and the replica tag group, so that the
# output buffer at the pins stays compact
set east [concat llc_valid llc_ready [lreverse [bus llc_data 72]]]
set east_low [expr {$core_ly + $keepout_size + $clearance}]
set east_high [expr {$core_uy - $rtb_height - $clearance}]
set east_pitch [expr {10 * $track_pitch}]
if {$east_pitch * [llength $east] > $east_high - $east_low} { error "east edge holds [llength $east] pins in [expr {$east_high - $east_low}] um" }
set east_start [expr {($east_low + $east_high + $east_pitch * ([llength $east] - 1)) / 2}]
place_edge east $east $east_start [expr {-$east_pitch}]

# WEST: register port at the top, reset below it, scan lowest, all above the directory comb
set west [concat cfg_clk cfg_rst_n cfg_req cfg_we [bus cfg_addr 8] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32] \
  {scan_in[7]} {scan_out[7]} {"" "" "" ""} rst_n "" {"" "" "" ""} \
  scan_en [lrange [bus scan_in 8] 0 6] [lrange [bus scan_out 8] 0 6]]
set west_low [expr {$core_ly + $dir_height + $clearance}]
set west_high [expr {$core_uy - $clearance}]
set west_pitch [expr {$track_pitch * floor(($west_high - $west_low) / [llength $west] / $track_pitch)}]
if {$west_pitch < 2 * $track_pitch} { error "west edge holds [llength $west] pins in [expr {$west_high - $west_low}] um" }
place_edge west $west $west_high [expr {-$west_pitch}]

# With FOOTPRINT_TCL set the flow runs no pin placer of its own, so every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no place" }
}
