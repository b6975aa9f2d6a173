# Partition floorplan: outline, rows, tracks, SRAM strips and pins

source [file join [file dirname [info script]] rnc_partition.settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $liberty slow] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# SRAM instances
set srams {}
set sram_widths {}
foreach {wrapper master orient} $sram_stack {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && $name in [list $wrapper.u_mem $wrapper/u_mem]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master inside $wrapper, found [llength $found]"
  }
  set inst [lindex $found 0]
  lappend srams [list $wrapper $inst $orient [ord::dbu_to_microns [[$inst getMaster] getHeight]]]
  lappend sram_widths [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
set sram_width [lindex [lsort -real $sram_widths] end]
set sram_count 0
set sram_area 0.0
foreach inst [$block getInsts] {
  if {[string match $sram_area_pattern [[$inst getMaster] getName]]} {
    incr sram_count
  }
}
if {$sram_count != [llength $srams]} {
  error "the netlist holds $sram_count SRAMs, the stack plans [llength $srams]"
}
foreach sram $srams {
  set sram_area [expr {$sram_area + $sram_width * [lindex $sram 3]}]
}

# Outline
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_width [snap_up [expr {$port_column_width + $sram_side_halo + $sram_width}] $site_width]
set core_x1 [expr {$core_x0 + $core_width}]
set strip_x [expr {round(($core_x1 - $sram_width) / 0.005) * 0.005}]
set die_width [expr {$core_x1 + $die_margin_x}]
set core_height [snap_up [expr {($cell_area_um2 / $utilization_target + $sram_area) / $core_width}] $row_height]
set core_y1 [expr {$core_y0 + $core_height}]
set die_height [expr {$core_y1 + $die_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
foreach layer $signal_track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM strips
# The stack is listed from the north. Two pin edges that face each other enclose a cell
# band; two back edges meet across a small gap.
set stack_height 0.0
set band_count 0
set gap_count 0
set previous_orient ""
foreach sram $srams {
  set stack_height [expr {$stack_height + [lindex $sram 3]}]
  set orient [lindex $sram 2]
  if {$previous_orient eq "MX" && $orient eq "R0"} {
    incr gap_count
  } elseif {$previous_orient ne ""} {
    incr band_count
  }
  set previous_orient $orient
}
set band_height [expr {($core_height - $stack_height - $gap_count * $sram_back_gap) / $band_count}]
if {$band_height < 2 * $sram_pin_channel + 20 * $row_height} {
  error [format "cell bands of %.1f um are too low for the SRAM pin channels" $band_height]
}

set y $core_y1
set previous_orient ""
foreach sram $srams {
  lassign $sram wrapper inst orient height
  if {$previous_orient eq "MX" && $orient eq "R0"} {
    set y [expr {$y - $sram_back_gap}]
  } elseif {$previous_orient ne ""} {
    set y [expr {$y - $band_height}]
  }
  set y [expr {$y - $height}]
  set y_grid [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $strip_x $y_grid] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "SRAM %-8s %s %s at (%.3f, %.3f)" $wrapper [[$inst getMaster] getName] $orient $strip_x $y_grid]
  set previous_orient $orient
}

cut_rows -halo_width_x $sram_side_halo -halo_width_y $sram_pin_channel

# SRAM register fences
# The macros' clock-to-output leaves about 2 ns at the slow corner, so each wrapper's
# registers are fenced into a strip of its band right beyond the pin channel.
proc um {value} {
  return [ord::microns_to_dbu $value]
}
foreach sram $srams {
  lassign $sram wrapper inst orient height
  set box [$inst getBBox]
  if {$orient eq "MX"} {
    set fence_y0 [expr {[ord::dbu_to_microns [$box yMax]] + $sram_pin_channel}]
  } else {
    set fence_y0 [expr {[ord::dbu_to_microns [$box yMin]] - $sram_pin_channel - $sram_register_depth}]
  }
  set region [odb::dbRegion_create $block $wrapper]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $strip_x] [um $fence_y0] [um $core_x1] [um [expr {$fence_y0 + $sram_register_depth}]]
  set group [odb::dbGroup_create $region $wrapper]
  set members 0
  foreach cell [$block getInsts] {
    if {$cell ne $inst && [string first "$wrapper." [string map {\\ ""} [$cell getName]]] == 0} {
      $group addInst $cell
      incr members
    }
  }
  puts [format "FENCE %-14s %d cells from y %.2f um" $wrapper $members $fence_y0]
}

# Pins
set pin_y [snap_up [lindex $pin_window 0] $track_pitch_y]
set pin_step [expr {$pin_pitch_tracks * $track_pitch_y}]
set placed_ports {}
foreach group $pin_groups {
  foreach pattern $group {
    set ports {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {\[(\d+)\]$} $name -> bit]} {
        lappend ports [list $name $bit]
      } else {
        lappend ports [list $name 0]
      }
    }
    if {$ports eq {}} {
      error "pin group pattern $pattern matches no port"
    }
    foreach port [lsort -integer -index 1 $ports] {
      set name [lindex $port 0]
      place_pin -pin_name $name -layer $pin_layer -location [list [expr {[lindex $pin_size 0] / 2}] $pin_y] -pin_size $pin_size
      lappend placed_ports $name
      set pin_top $pin_y
      set pin_y [expr {$pin_y + $pin_step}]
    }
  }
  set pin_y [expr {$pin_y + ($pin_group_gap_tracks - $pin_pitch_tracks) * $track_pitch_y}]
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    error "port [get_full_name $port] is in no pin group"
  }
}
if {$pin_top > [lindex $pin_window 1]} {
  error [format "pins reach %.2f um, above the window's %.2f um" $pin_top [lindex $pin_window 1]]
}

# Figures
# The outline is sized for the cells as they will stand after the scan swap.
set netlist_cell_area 0.0
set scan_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set netlist_cell_area [expr {$netlist_cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set scan_cell_area [expr {$scan_cell_area + $area}]
}
set free_area [expr {$core_width * $core_height - $sram_area}]
puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um, %d pins up to %.2f um" \
  $die_width $die_height $core_width $core_height [llength $placed_ports] $pin_top]
puts [format "FLOORPLAN cell bands %.2f um, SRAM area %.0f um2, core less SRAMs %.0f um2" $band_height $sram_area $free_area]
puts [format "FLOORPLAN cell area planned %.0f um2 (%.1f%%), synthesized %.0f um2 (%.1f%%), with scan flops %.0f um2 (%.1f%%)" \
  $cell_area_um2 [expr {100.0 * $cell_area_um2 / $free_area}] \
  $netlist_cell_area [expr {100.0 * $netlist_cell_area / $free_area}] \
  $scan_cell_area [expr {100.0 * $scan_cell_area / $free_area}]]

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
