# Scan flops: every flop becomes its scan twin, with the scan enable connected

source [file join [file dirname [info script]] rnc_partition.settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $liberty slow] {
  read_liberty $lib
}
read_db $results_dir/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap masters
# The scan twin has two pins more, so each flop is rebuilt as a new instance of the
# same name. Until the chains are stitched, each scan data input takes its own flop's
# output, so that a flop holds its value while scan_en is high.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  if {$twin eq "NULL"} {
    error "scan twin of $master_name is not in the libraries"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  [$scan_inst findITerm SCE] connect $scan_enable
  set q [$scan_inst findITerm Q]
  set q_net [$q getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    $q connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  incr swapped
}
global_connect

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    incr flops
  }
  if {$master_name in [dict values $scan_twins]} {
    incr scan_flops
  }
}
if {$flops != 0} {
  error "$flops flops are left without scan"
}
puts "SCAN $swapped flops swapped, $scan_flops scan flops in the partition"

write_db $results_dir/4_scan.odb
write_def $results_dir/4_scan.def
