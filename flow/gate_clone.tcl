# CLOCK GATE CLONES
# A clock gate whose registers span more than one leaf cluster gets a clone beside each cluster, so that every
# gate stands at the leaf level of the tree: it drives one cluster, as an ungated leaf buffer does, and the
# tree builder balances it against those buffers instead of padding the register tree to a gated subtree of
# its own. In run r24 the 75 gates each drove 51 to 296 registers over up to 189 x 111 um, the gate
# dir_ctrl.u_gate reached its registers 104 ps after its own clock pin, and the register tree was padded to
# that with three delay buffers (80.8 ps at SS).
#
# The registers of one gate are split at the median of the longer side of their box until each part holds at
# most gate_cluster_size registers within gate_cluster_span um on either side. Each part gets a gate of the same cell with the same clock, enable and test enable, at the
# centre of its registers; the detailed placement after the tree legalizes them. Sourced by flow/pre_cts.tcl.

# An ICGx4 drives its part without a buffer, so parts are smaller than the tree's own leaf clusters (24
# sinks within 60 um): with parts of 24 within 50 um, 232 gate nets of run r30's first route read over 52 ps
# at SS, up to 113.4 ps, against the 60 ps that sign-off allows at TT.
set ::gate_cluster_size 12
set ::gate_cluster_span 20.0

proc gate_clone_split {sinks} {
  # sinks: list of {iterm x y}; returns a list of parts, each a list of the same form
  set n [llength $sinks]
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$n <= $::gate_cluster_size && max($dx, $dy) <= $::gate_cluster_span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {$n / 2}]
  return [concat [gate_clone_split [lrange $sorted 0 [expr {$half - 1}]]] \
                 [gate_clone_split [lrange $sorted $half end]]]
}

proc gate_clone_all {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  if {![llength $gates]} { error "no clock gate found to clone" }
  set clones 0
  set split 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} { error "clock gate [$gate getName] drives no net" }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm getInst] eq $gate} continue
      if {![$iterm isInputSignal]} { error "clock gate [$gate getName] drives a non-input pin" }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "sink [[$iterm getInst] getName] of [$gate getName] has no place" }
      lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {[llength [$gclk getBTerms]]} { error "clock gate [$gate getName] drives a port" }
    set parts [gate_clone_split $sinks]
    if {[llength $parts] < 2} continue
    incr split
    set master [$gate getMaster]
    set inputs {}
    foreach pin {CLK ENA SE} { dict set inputs $pin [[$gate findITerm $pin] getNet] }
    set index 0
    foreach part $parts {
      set cx [expr {[tcl::mathfunc::round [ord::microns_to_dbu [expr {([::tcl::mathop::+ {*}[lmap s $part {lindex $s 1}]]) / [llength $part]}]]]}]
      set cy [expr {[tcl::mathfunc::round [ord::microns_to_dbu [expr {([::tcl::mathop::+ {*}[lmap s $part {lindex $s 2}]]) / [llength $part]}]]]}]
      if {$index == 0} {
        # The first part keeps the gate itself and its net
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
        $net setSigType CLOCK
        dict for {pin source} $inputs { [$inst findITerm $pin] connect $source }
        [$inst findITerm GCLK] connect $net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  puts [format "GATE CLONES: %d of %d clock gates split, %d clones added (parts of at most %d registers within %.0f um)" \
    $split [llength $gates] $clones $::gate_cluster_size $::gate_cluster_span]
}

gate_clone_all
