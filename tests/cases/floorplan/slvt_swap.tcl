read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# SWAP HALF THE CELLS TO SLVT
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set swapped 0
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr index
  if {$index % 2} {
    continue
  }
  regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "$swapped of $index logic cells swapped to SLVT"

write_db $::env(FAULT_OUT)
