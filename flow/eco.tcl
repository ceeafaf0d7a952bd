source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(RDIR_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# NETS AND PINS BEFORE
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,]:[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set before [net_pins $block]

# TIMING REPAIR
# Extracted parasitics of the routed block, the one RC model serving both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef $::env(OBJECTS_DIR)/eco.spef
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# CLOCK INSERTION
# 10 ps under the limit of 350 ps, for the difference between the flow's extraction and sign-off's
set clock_target 340.0
source $::env(RDIR_FLOW)/eco_clock.tcl

# The resizer stops with EST-0104 on parasitics read before a netlist edit, so repair works on placement
# estimates, as the repair after the clock tree did
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# NETS TO ROUTE AGAIN
# Every net whose pins changed or moved, and every net in a marker that the router left
set touched {}
set after [net_pins $block]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
}
set markers 0
set marker_nets {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {![regexp {srcs:} $line]} continue
  incr markers
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] { lappend marker_nets $name }
}
close $report

# Thousands of markers are a routing problem, not an ECO, so then their nets keep their wires
if {$markers <= 500} {
  lappend touched {*}$marker_nets
} else {
  puts "ECO: $markers router markers, too many to route again"
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "ECO: $markers router markers, $rerouted nets routed again"
global_route -end_incremental

report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
