# LAYER CAPACITY
# Run r11 routed globally with the platform's 25% derate on every layer: M2 read 28% used, yet the detailed
# router's first pass left 28,238 violations, two thirds of them on M2 (end-of-line keep-out, shorts) where
# the cells' pins are reached, and needed 57 minutes. M2 and M3 are derated further, so that global routing
# moves wires up and leaves them to pin access. Set here, not in the floorplan, so the placer's
# routability model keeps the platform's figures. With 0.55 on M2 and 0.30 on M4, two gcells of horizontal
# overflow were left after repair in run r13, so the horizontal layers get a little more.
foreach {layer adjustment} {M2 0.45 M3 0.40 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK LAYERS
# The tree is built and estimated with M5's wire resistance (flow/parasitics.tcl), but the global router gave
# the clock nets the signal layers: in the first global route of run r24, 61% of the clock guides' span above
# M1 lay on M2 and M3, whose resistance is about twice M4's and M5's, and run r21's routed tree read 553.4 ps
# of insertion at SS where the placement estimate of the same tree stage reads 418.9 ps. A leaf net of way
# pair 2 with 9 sinks, 49.7 ps of slew by the estimate, had 277 ps once routed. Clock nets take M4 and up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# ECO TRACKS
# The ECO's 74 LLC nets run down channels 0 and 1, 37 to a channel. Those channels are the partial placement
# blockages of flow/macros.tcl; their vertical M7 capacity is lowered by 37 tracks each, so the base leaves
# them free. M6 is left alone: in run r11 its region adjustment met gcells of no capacity and wrapped them
# round to 65,535 tracks (GRT-0113, M6 reported with -17.79% of derate).
set block [ord::get_db_block]
set eco_tracks 37
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} continue
  set box [$blockage getBBox]
  set region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  set span [ord::dbu_to_microns [$box getDX]]
  set_global_routing_region_adjustment $region -layer M7 -adjustment [expr {min(0.9, $eco_tracks * 0.064 / $span)}]
}
