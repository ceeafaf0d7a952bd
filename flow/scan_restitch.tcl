# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours often hang on different leaves,
# and most scan inputs then fail hold by a few picoseconds. Each chain keeps its flops and its ends, and is
# stitched again one clock net at a time, falling-edge flops first, the nets in a serpentine of their centres.
set block [ord::get_db_block]
set column [ord::microns_to_dbu 5.0]

proc centre_key {insts column} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set lane [expr {$x / [llength $insts] / $column}]
  set y [expr {$y / [llength $insts]}]
  return [expr {$lane * 1e9 + ($lane % 2 ? -$y : $y)}]
}

# The chains are traced in the database from each port's buffered net, through the repair's buffers, to the
# port's output buffer. The order that the placement stitched is then the only input, however often the stage
# runs: the list that this script writes is not read back, since a run that read the list of an earlier run
# of the stage stitched other chains than a run from an empty build directory (runs r30 and r32)
proc scan_next {net chain} {
  set loads {}
  set end 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[$inst getName] eq "scan_out_buffer_$chain"} {
        set end 1
      } elseif {[string match BUF* $master] && ![string match scan_*_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  if {[llength $loads] + $end != 1} {
    error "scan chain $chain: [llength $loads] scan inputs and $end output buffer behind net [$net getName]"
  }
  return [lindex $loads 0]
}

set flops 0
set cells 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
  incr cells
}
set chains {}
set traced 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [$block findNet "scan_in_buffered_$chain"]
  if {$net eq "NULL"} { error "scan chain $chain has no buffered scan input" }
  dict set chains $chain {}
  while {[set inst [scan_next $net $chain]] ne ""} {
    dict lappend chains $chain $inst
    if {[incr traced] > $cells} { error "scan chain $chain runs in a loop" }
    set net [[$inst findITerm QN] getNet]
  }
}
if {$traced != $flops} { error "the scan chains hold $traced of $flops scan flops" }

set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tedge"
dict for {chain flops} $chains {
  # The head is the port's buffered net, not the first flop of the chain (run r19 took a flop for the head)
  set head [$block findNet "scan_in_buffered_$chain"]
  if {$head eq "NULL"} { error "scan chain $chain has no buffered scan input" }
  set order {}
  foreach edge {SDFL SDFH} {
    set groups {}
    foreach inst $flops {
      if {[string match $edge* [[$inst getMaster] getName]]} { dict lappend groups [[$inst findITerm CLK] getNet] $inst }
    }
    set keyed [lmap members [dict values $groups] {list $members [centre_key $members $column]}]
    foreach item [lsort -real -index 1 $keyed] { lappend order {*}[lindex $item 0] }
  }

  # A chain must not end on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} { incr last -1 }
  set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]

  foreach inst $flops { [$inst findITerm SI] disconnect }
  set previous $head
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain\t$position\t[$inst getName]\t[expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]"
    incr position
  }
  set output [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  $output disconnect
  $output connect $previous
}
close $report

# Buffers that the repair after placement put on the old scan connections now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
dict for {chain flops} $chains {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {[llength [$port_net getITerms]] == 0} { error "scan_in\[$chain\] reaches no cell after the chains were stitched again" }
}
puts "Scan: chains stitched again by clock leaf, $removed buffers left without loads removed"
