set block [ord::get_db_block]
set db [ord::get_db]

# scan enable from its port
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# each flop becomes the scan flop of its drive and threshold; the library has no master swap
# between cells with different pins, so a new instance takes the old one's name and nets
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFH(QN?)x([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> output drive threshold]} {
    lappend flops [list $inst $output $drive $threshold]
  }
}
foreach flop $flops {
  lassign $flop inst output drive threshold
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set result [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm SE] connect $scan_enable

  # SDFH has only QN, so a flop with Q gets an inverter behind it
  if {$output eq "QN"} {
    if {$result ne "NULL"} {
      [$scan findITerm QN] connect $result
    }
  } elseif {$result ne "NULL"} {
    set inverted [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverted
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$threshold] ${name}_q]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $result
  }
}
puts "scan flops: [llength $flops] flops replaced"

# Removing a flop drops the exceptions that name its pins, so the constraints are read again for the scan flops.
read_sdc $::env(FLOW_SDC_FILE)
