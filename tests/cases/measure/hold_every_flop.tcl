# FOUR HOLD BUFFERS AHEAD OF EVERY FLOP
# Hold repair's own names and its cell, on the D input of every flop of the level
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 900000
set flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  for {set step 0} {$step < 4} {incr step} {
    incr index
    set hold [odb::dbInst_create $block $buffer hold$index]
    $hold setLocation $x $y
    $hold setPlacementStatus PLACED
    set next [odb::dbNet_create $block hold_net$index]
    [$hold findITerm A] connect $net
    [$hold findITerm Y] connect $next
    set net $next
  }
  $data disconnect
  $data connect $net
  incr flops
}
puts "four hold buffers ahead of $flops flops"
