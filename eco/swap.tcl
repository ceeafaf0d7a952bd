# THRESHOLD SWAPS OF THE ECO REVISION
# Two sessions on the routed ECO (eco_route.odb) and its extraction (eco_final.spef), both written by
# eco/eco.tcl.
#
# Port budgets count from a register whose clock arrival is nearest the mean (at_mean_arrival). Sign-off
# chooses it in a session of each corner, on its extraction, with the constraints read after the
# parasitics. The ECO session read its constraints before any parasitics, so it counted the budgets from
# another register: in run r25 it read setup +5.2 ps after its swaps, where sign-off read -10.7 ps on
# llc_ready, whose budget counted from a register 22.3 ps later than the mean arrival that the ECO
# session had assumed. So the first session here loads the slow corner alone, reads the extraction, then
# the constraints, and writes them with the register chosen; the second reads those written constraints
# at both corners and swaps.
#   ECO_STEP=reference: slow corner only, writes eco_reference.sdc
#   ECO_STEP=swap: both corners, threshold swaps (flow/vt_swap.tcl), writes 6_1_fill.odb and .sdc
set step $::env(ECO_STEP)
if {$step eq "reference"} { set ::env(CORNERS) slow }
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set route_odb [expr {[info exists ::env(ECO_ROUTE_ODB)] ? $::env(ECO_ROUTE_ODB) : "$::env(RESULTS_DIR)/eco_route.odb"}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$::env(OBJECTS_DIR)/eco_final.spef"}]
set reference_sdc $::env(RESULTS_DIR)/eco_reference.sdc
log_cmd read_db $route_odb
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set corners [expr {$step eq "reference" ? {slow} : {slow fast}}]

proc read_parasitics {spef corners} {
  foreach corner $corners {
    if {[llength $corners] == 1} {
      log_cmd read_spef $spef
    } else {
      log_cmd read_spef -corner $corner $spef
    }
  }
}

# The parasitics go in ahead of the constraints, so that the register nearest the mean is chosen on them, and
# again after, because a load set after the constraints' first arrival query would not reach the nets'
# reduced models
read_parasitics $spef $corners
set ::clock_tree_built 1
if {$step eq "reference"} {
  log_cmd read_sdc $::env(ECO_SDC)
} else {
  log_cmd read_sdc $reference_sdc
}
set_propagated_clock [all_clocks]
read_parasitics $spef $corners

if {$step eq "reference"} {
  if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
    error "$::env(ECO_SDC) chose no register for its port budgets"
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts [format "ECO reference: budgets of %s count from %s (mean clock arrival %.1f ps at SS)" $clock $pin \
      [mean_clock_arrival $clock]]
  }
  write_sdc -no_timestamp $reference_sdc
  if {[catch {exec grep -c -- -reference_pin $reference_sdc} count] || $count == 0} {
    error "$reference_sdc holds no reference pin"
  }
  exit
}

source $::env(RDIR_ROOT)/eco/report.tcl
report_budgets "reference at SS"
source $::env(RDIR_FLOW)/vt_swap.tcl
report_budgets "threshold swaps"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
