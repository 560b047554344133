# Scan flip-flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 701 "No scan master for $master_name."
  }

  # Keep the name, so that the register stays recognizable
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Tie SI to scan_en until the chains are stitched. This adds no cell, and
  # SI is constant in both modes under their case analysis.
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}
utl::info FLW 702 "Swapped $swapped flip-flops for scan flip-flops."

# Refuse a flip-flop that has no scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 703 "[$inst getName] ($master_name) has no scan twin."
  }
}
