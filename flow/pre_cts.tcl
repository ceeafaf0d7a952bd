# SRAM CLOCKS
# The tree builder gives the SRAMs a macro tree of their own and balances it only coarsely against the
# registers. Their clock pins leave the clock net for the build and join the register tree afterwards
# (flow/post_cts.tcl), so that they see the registers' latency.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { [$inst findITerm clk] disconnect }
}

# CLOCK GATES AT THE LEAF LEVEL
# Each clock gate is cloned beside each cluster of its registers (flow/gate_clone.tcl), and the tree is built
# for the two clock ports' nets alone (CTS_ARGS -clk_nets in flow/config.mk), so no tree is built under a
# gate: each gate drives its part of at most 12 registers within 20 um itself, as a leaf buffer of the
# register tree does, and the tree builder balances the gates against the leaf buffers. The gates are
# ICGx4 in SLVT, since an ICGx1 is far weaker than the tree's BUFx12 leaves. With parts of 24 within 50 um,
# the tree stage on the first placement of run r30 read 311.3 ps of insertion and 73.9 ps of skew at SS,
# where run r26's plan read 418.9 ps and 90.0 ps (see that run's record).
source $::env(RDIR_FLOW)/gate_clone.tcl
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
if {$gate_master eq "NULL"} { error "ICGx4_ASAP7_75t_SL is not in the libraries" }
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "CLOCK GATES: $gates gates are ICGx4_ASAP7_75t_SL"
