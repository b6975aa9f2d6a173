# rnc_top views for the SoC: LEF abstract, the timing model of one corner, or the SDC of one mode
source [file join [file dirname [info script]] rnc_top.settings.tcl]
set_thread_count $threads

set view $::env(ABSTRACT_VIEW)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $partition_lef
read_lef $phy_lef

# LEF abstract
if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $build/rnc_top.lef
  exit
}

# Libraries of the corner; the mode SDCs are written at the slow corner
set corner [expr {$view in {func shift} ? "slow" : $view}]
switch $corner {
  slow {
    set libs $slow_libs
  }
  fast {
    set libs $fast_libs
  }
  typ {
    set libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib \
      $root/build/rnc_partition/rnc_partition_typ.lib $root/views/abus_phy_typ.lib]
  }
  default {
    error "ABSTRACT_VIEW must be lef, slow, typ, fast, func or shift, not $view"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

# Mode constraints as the timer holds them
if {$view in {func shift}} {
  read_sdc $root/constraints/rnc_top.$view.sdc
  write_sdc $build/rnc_top.$view.sdc
  exit
}

# Timing model
# One corner per session, from the functional constraints, with that corner's extraction.
read_sdc $func_sdc
read_spef $::env(ABSTRACT_SPEF)
write_timing_model -library_name rnc_top_$view $build/rnc_top_$view.lib
