# rnc_top scan flop swap
source [file join [file dirname [info script]] rnc_top.settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $partition_lef
read_lef $phy_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Swap
# Every flop becomes the scan flop of the same drive, rebuilt under its own name since the two masters
# differ in pins, and it keeps its fence. The scan enable comes from the scan_en port. Until the chains
# are stitched after placement, each scan input reads its own flop's output.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "net scan_en not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm Q] connect [dict get $connections Q]
  }
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan: $swapped flops swapped"

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm SCE] eq "NULL" && [$master getType] eq "CORE"} {
    puts "scan: [$inst getName] ([$master getName]) has no scan form"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain sequential cells left without scan"
}

global_connect
write_db $build/4_scan.odb
write_def $build/4_scan.def
