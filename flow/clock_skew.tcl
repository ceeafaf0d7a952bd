# One corner a session, as sign-off times them
set clock_corner $::env(CLOCK_CORNER)
set ::env(CORNERS) $clock_corner
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
read_sdc $::env(RDIR_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted; a globally routed one is estimated from its guides, each wire on the layer
# that the global router gave it; before routing the clock wires are estimated on M5 (flow/parasitics.tcl)
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[$net getWire] ne "NULL"} { set routed 1; break }
  if {[llength [$net getGuides]]} { set guided 1 }
}
if {$routed} {
  # Extracted parasitics reach the timer only through a SPEF: without it the wires read as ideal, and the
  # tree of run r13 showed 219.7 ps at SS where it has about 370
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/clock_skew_$clock_corner.spef
  read_spef $::env(OBJECTS_DIR)/clock_skew_$clock_corner.spef
} elseif {$guided} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SINKS
# Every register and macro clock pin. A falling-edge flop counts from the falling edge of its clock.
set insertion_limit 350.0
set skew_limit 80.0
# The damaged case (clock-check-case in flow/flow.mk) sets limits of its own, from the layout's figures
if {[info exists ::env(CLOCK_LIMITS)]} { lassign $::env(CLOCK_LIMITS) insertion_limit skew_limit }
set failures 0
set sinks [all_registers -clock_pins]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
set macro_sinks 0
set latencies {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[llength $clocks] != 1} {
    puts "CLOCK FAIL: [get_full_name $pin] has [llength $clocks] clocks"
    incr failures
    continue
  }
  if {[string match fakeram* $cell]} { incr macro_sinks }
  set clock_name [get_name $clocks]
  if {[regexp {^(SDFL|DFFL)} $cell]} {
    set offset [expr {[get_property $clocks period] / 2.0}]
    set late [expr {[get_property $pin arrival_max_fall] - $offset}]
    set early [expr {[get_property $pin arrival_min_fall] - $offset}]
  } else {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
  }
  dict lappend latencies $clock_name [list [get_full_name $pin] $late $early]
}
if {$macro_sinks != $macros} {
  puts "CLOCK FAIL: $macro_sinks of $macros macro clock pins are clocked"
  incr failures
}

# INSERTION AND SKEW
# Insertion is the latest late arrival; skew is the spread of the late arrivals, or of the early ones if wider.
set report_path $::env(REPORTS_DIR)/clock_skew_$clock_corner.txt
if {[info exists ::env(CLOCK_REPORT)]} { set report_path $::env(CLOCK_REPORT) }
set report [open $report_path w]
foreach clock_name [dict keys $latencies] {
  set by_late [lsort -real -index 1 [dict get $latencies $clock_name]]
  set by_early [lsort -real -index 2 [dict get $latencies $clock_name]]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  set insertion [lindex $last 1]
  set skew [expr {max([lindex $last 1] - [lindex $first 1], [lindex $by_early end 2] - [lindex $by_early 0 2])}]
  set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  set line [format "CLOCK %s: %s %s, %d sinks, insertion %.1f ps, skew %.1f ps (limits %.0f, %.0f)" \
    $verdict $clock_corner $clock_name [llength $by_late] $insertion $skew $insertion_limit $skew_limit]
  puts $line
  puts $report $line
  puts $report [format "  earliest %.1f ps %s" [lindex $first 1] [lindex $first 0]]
  puts $report [format "  latest   %.1f ps %s" [lindex $last 1] [lindex $last 0]]
}
close $report

if {$failures} { exit 1 }
