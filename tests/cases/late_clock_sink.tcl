set source $::env(CASE_SOURCE)
set target $::env(CASE_TARGET)
read_db $source
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

# Four delay cells in front of one clock pin, named by CASE_PIN as the timer writes it (instance/pin)
set wanted $::env(CASE_PIN)
set slash [string last / $wanted]
set inst_name [string range $wanted 0 $slash-1]
set pin_name [string range $wanted $slash+1 end]
set inst NULL
foreach candidate [$block getInsts] {
  if {[string map {\\ ""} [$candidate getName]] eq $inst_name} {
    set inst $candidate
    break
  }
}
if {$inst eq "NULL"} { error "no instance $inst_name in $source" }
set clock_pin [$inst findITerm $pin_name]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { error "$wanted is not a connected pin" }
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$inst getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $delay_cell "late_clock_delay_$stage"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_net_$stage"]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
write_db $target
puts "[$inst getName] clocked through four [$delay_cell getName] in $target"
