# SCAN SWAP
# Every functional flop becomes SDFHx1 with its enable on scan_en. The reset
# synchronizers' DFFASRHQNx1 stay as they are. scan_replace crashes on this
# kit, so the swap is done here in the database. Until the chains are
# stitched after global placement, SI takes the flop's own QN, so that no
# scan input floats.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFHQN* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_qn"]
  }
  [$flop findITerm QN] connect $output_net
  [$flop findITerm SI] connect $output_net
  incr swapped
}
puts "Scan swap: $swapped flops now SDFHx1"
