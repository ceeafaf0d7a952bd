# Two sessions (flow/flow.mk, eco): ECO_ROUND=1 starts from the routed database and writes 6_0_eco.odb,
# ECO_ROUND=2 starts from that, repairs again if need be, swaps thresholds and writes 6_1_fill.odb. In the
# third try of run r26 a second round in the first round's session stopped the detailed router on guides
# that did not reach their pins (DRT-0218), after the incremental global route had run twice there.
set round $::env(ECO_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$round == 1 ? "5_route.odb" : "6_0_eco.odb"}] 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(RDIR_SDC)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(RDIR_FLOW)/eco_route.tcl
source $::env(RDIR_FLOW)/clock_split.tcl
source $::env(RDIR_FLOW)/slew_split.tcl
read_extraction $::env(OBJECTS_DIR)/eco.spef

proc report_electrical {label} {
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the capacitance limit" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# SLEW, CAPACITANCE AND HOLD REPAIR
# Against the routed block's own extraction. The resizer estimates a net that it splits or changes by its
# placement; without that estimate set up it falls back on wire loads (EST-0027), and in run r19 slew
# repair so left 62 pins over the limit, among them the outputs of its own buffers. The global route's
# estimate was no help: it read no pin over the limit there. So the placement estimate is set up first,
# and the extraction read over it for every net that the repair leaves alone. That estimate reads the
# routed block far too kindly: on run r19's routed database it gave +43.2 ps of setup and no pin over the
# slew limit, where the extraction gave -65.7 ps and 93 pins. The nets that the repair splits are judged
# by it, so slew is repaired with 25% of margin: on that database the repair then left 3 pins over the
# limit by its own reckoning, against 24 with the flow's 5% (164 buffers and 44 resized cells, against
# 24 and 4). Sign-off leaves 10 ps of hold at the fast corner for flat
# timing of the tile; hold buffers go in with 1 ps over that for the small difference to sign-off's
# extraction, without taking setup below 10 ps. The second round aims 4 ps higher: in run r30 its repair
# read 11.0 ps by the estimate and 7.4 ps by the extraction of its route, and the threshold swaps after it
# reached 9.9 ps, short of the 10 ps.
# The new cells are legalized with every other cell locked and routed with every other wire held, but for
# the wires that pass over the new cells (flow/eco_route.tcl).
set hold_goal [expr {$round == 1 ? 11.0 : 15.0}]
# Clock leaves over 52 ps at the slow corner are split first (flow/clock_split.tcl): sinks more than 15 um
# from each other along a group's longer side, or spread over more than 40 um, go to separate drivers, and a
# group more than 15 um from its driver gets one beside it
set clock_slew_goal 52.0
report_electrical "before repair"
puts "ECO before repair: [dict size [clock_nets_over $clock_slew_goal]] clock nets with a pin over $clock_slew_goal ps"

# Clock nets route mostly on M2 and M3 (61% of the clock guides' span above M1 in run r24), so the
# drivers' input nets that the split opens are estimated with M3's resistance, not M5's as in the tree's
# own stage. The split's leaf nets get the signal wires' resistance in any case, since the estimate gives
# the clock's only to clock nets that drive no register. The first round's estimate read the same to
# 0.1 ps with this line as without it (third and second tries of run r26).
set_wire_rc -clock -layer M3

# ROUNDS
# A second round repairs what the first left by the extraction of its routed result. In the second try
# of run r26 the first round's hold repair read +11.1 ps by the estimate and -33.6 ps by the extraction,
# at the fast corner on paths into dir_ctrl.u_single and u_double, whose clock branch the split had made
# later. The second round's repair sees every clock net routed and extracted. Only the first splits.
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] ||
    [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_goal ||
    ($round == 1 && [dict size [clock_nets_over $clock_slew_goal]])} {
  set base_cells [cell_places $block]
  remove_fillers
  log_cmd global_route -start_incremental
  # The split edits the netlist ahead of any estimate, since an estimate made before such edits leaves the
  # resizer an inconsistent state (EST-0104 in the first try of run r26). The nets that it opened have no
  # wire, so a new extraction leaves them to the placement estimate.
  if {$round == 1 && [split_clock_leaves $block $clock_slew_goal 40 15 15]} {
    read_extraction $::env(OBJECTS_DIR)/eco.spef
  }
  # The second round gives a repeater to each signal net that the first round's repair left within 5% of
  # the slew limit by the extraction of its route (flow/slew_split.tcl): in run r30 that repair, judged by
  # the placement estimate, cleared 21 of 23 pins over the limit and left two on one 80 um net.
  if {$round == 2} {
    split_slow_nets $block 304.0 20 BUFx4_ASAP7_75t_R
  }
  log_cmd estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef }
  report_electrical "round $round, extraction over the placement estimate"
  log_cmd repair_design -slew_margin 25 -cap_margin 5 -verbose
  log_cmd repair_timing -hold -hold_margin $hold_goal -setup_margin 10 -verbose
  report_electrical "round $round, after repair, by the estimate"
  legalize_new_cells $block $base_cells
  log_cmd global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  open_nets_at_new_cells $block $base_cells 0.1
  route_open_nets $block -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  read_extraction $::env(OBJECTS_DIR)/eco.spef
  report_electrical "round $round, after repair"
  set over [clock_nets_over $clock_slew_goal]
  puts "ECO round $round: [dict size $over] clock nets with a pin over $clock_slew_goal ps: $over"
}
if {$round == 1} {
  write_db $::env(RESULTS_DIR)/6_0_eco.odb
  exit
}

source $::env(RDIR_FLOW)/vt_swap.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# file copy keeps the source's date, which would put the copy before the route's results
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file mtime $::env(RESULTS_DIR)/6_1_fill.sdc [clock seconds]
