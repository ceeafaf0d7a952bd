# ROUTE MARKERS
# The last session of the ECO stage (flow/flow.mk, eco), on 6_1_fill.odb. The held route keeps every
# routed net as fixed shapes, so the router cannot move a held wire that one of its new wires runs into:
# in run r26 the second round's held route ended with one short on M2 between _06133_ and net8973. Each
# net that a marker of the second round's route names loses its wire here and is routed again, with
# every other wire held; the session fails if any marker is left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
source $::env(RDIR_FLOW)/eco_route.tcl

# Net names in a detailed router's marker report ('srcs: net:A net:B' under each violation)
proc marker_nets {report} {
  if {![file exists $report]} { error "$report is missing" }
  set nets {}
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
    }
  }
  close $file
  return [list $markers [lsort -unique $nets]]
}

lassign [marker_nets $::env(REPORTS_DIR)/eco_drc_2.rpt] markers names
puts "ECO markers: $markers markers of the second round's route, on [llength $names] nets"
if {$markers} {
  set opened 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker net $name is not in the design" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "marker net $name is a supply net" }
    if {![llength [$net getGuides]]} { error "marker net $name has no route guides" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
  puts "ECO markers: $opened wires opened"
  set_thread_count $::env(NUM_CORES)
  route_open_nets $block -output_drc $::env(REPORTS_DIR)/eco_drc_3.rpt -verbose 1
  lassign [marker_nets $::env(REPORTS_DIR)/eco_drc_3.rpt] left left_nets
  puts "ECO markers: $left markers left after the route"
  if {$left} { error "the route of the marker nets left $left markers" }
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
