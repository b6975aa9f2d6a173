# rnc_top floorplan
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
read_verilog $netlist
link_design rnc_top

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Die
# The partitions' outline sets the die: two partitions and the channel high, two partitions and at
# least the spine's width across, then widened (or made taller) to the planned aspect ratio.
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set die_height [expr {2 * $partition_height + $channel_width}]
set die_width [expr {2 * $partition_width + $spine_min_width}]
if {$die_width < $aspect_ratio * $die_height} {
  set die_width [expr {$aspect_ratio * $die_height}]
} else {
  set die_height [expr {$die_width / $aspect_ratio}]
}
set die_width [expr {ceil($die_width / $track_x_pitch - 1e-6) * $track_x_pitch}]
set die_height [expr {ceil($die_height / $track_y_pitch - 1e-6) * $track_y_pitch}]
puts [format "die %.2f x %.2f um (%.3f mm2, %.3f:1) from partitions of %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
  $partition_width $partition_height]

# Rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions
# Each goes into its corner of the die with its pin edge toward the spine (MY is DEF's FN, MX is FS).
# The origin is snapped so that the pins, mirrored or not, stay on the top's tracks. Rows end a
# fraction of a row below the die's top, so north partitions stand partly outside the core.
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc place_block {inst x y orient} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s (%s) at %.3f %.3f to %.3f %.3f, %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $orient]
}

set spine_x0 0.0
set spine_x1 $die_width
set north_y0 $die_height
set south_y1 0.0
foreach {name placement} $partitions {
  lassign $placement side row orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name is not in the netlist"
  }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set mirrored_x [expr {$orient in {MY R180}}]
  set mirrored_y [expr {$orient in {MX R180}}]

  if {$side eq "west"} {
    set x [expr {$mirrored_x ? [snap_up $width $track_x_pitch] - $width : 0.0}]
    set spine_x0 [expr {max($spine_x0, $x + $width)}]
  } else {
    if {$mirrored_x} {
      set x [expr {[snap_down $die_width $track_x_pitch] - $width}]
    } else {
      set x [snap_down [expr {$die_width - $width}] $track_x_pitch]
    }
    set spine_x1 [expr {min($spine_x1, $x)}]
  }
  if {$row eq "south"} {
    set y [expr {$mirrored_y ? [snap_up $height $track_y_pitch] - $height : 0.0}]
    set south_y1 [expr {max($south_y1, $y + $height)}]
  } else {
    if {$mirrored_y} {
      set y [expr {[snap_down $die_height $track_y_pitch] - $height}]
    } else {
      set y [snap_down [expr {$die_height - $height}] $track_y_pitch]
    }
    set north_y0 [expr {min($north_y0, $y)}]
  }
  place_block $inst $x $y $orient
}

set channel [expr {$north_y0 - $south_y1}]
if {$channel < 0 || $channel > $channel_max} {
  error [format "channel between north and south partitions is %.2f um, limit %.1f" $channel $channel_max]
}
set spine_width [expr {$spine_x1 - $spine_x0}]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2.0}]
puts [format "spine x %.2f to %.2f (%.2f um), channel y %.2f to %.2f (%.2f um)" \
  $spine_x0 $spine_x1 $spine_width $south_y1 $north_y0 $channel]

# PHY
# Its south edge lies on the outline, in the middle of the spine.
set phy [$block findInst $phy_instance]
set phy_master [$phy getMaster]
set phy_width [expr {[$phy_master getWidth] / double($dbu)}]
set phy_height [expr {[$phy_master getHeight] / double($dbu)}]
set phy_x [snap_down [expr {$spine_centre - $phy_width / 2.0}] $phy_x_grid]
place_block $phy $phy_x 0 R0
set phy_x1 [expr {$phy_x + $phy_width}]

# The halo is kept free of cells and crossed only by the PHY's own wires. Its sides are closed on all
# signal layers. Its north strip is closed on the horizontal layers only, so a wire can cross it only
# straight to a PHY pin.
set halo [odb::dbBox_create $phy [expr {round($phy_halo * $dbu)}] 0 \
  [expr {round($phy_halo * $dbu)}] [expr {round($phy_halo * $dbu)}]]
set halo_x0 [expr {$phy_x - $phy_halo}]
set halo_x1 [expr {$phy_x1 + $phy_halo}]
set halo_y1 [expr {$phy_height + $phy_halo}]
create_blockage -region [list $halo_x0 0 $halo_x1 $halo_y1]
foreach layer $track_layers {
  create_obstruction -layer $layer -region [list $halo_x0 0 $phy_x $halo_y1]
  create_obstruction -layer $layer -region [list $phy_x1 0 $halo_x1 $halo_y1]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    create_obstruction -layer $layer -region [list $phy_x $phy_height $phy_x1 $halo_y1]
  }
}

# PHY interface fence
# The receive capture and transmit launch registers of u_phy_io sit right above the halo, across the
# PHY's width, so the receive word reaches them within the 2.3 ns that the PHY leaves. The core reset
# synchronizer and every other cell that drives a PHY input join them, because the PHY's rst_n has
# the same 5.2 ns setup and is the tightest load of the reset.
proc module_insts {block module} {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "${module}.*" $name] || [string match "${module}/*" $name]} {
      lappend members $inst
    }
  }
  return $members
}

# Fences are sized for the cells after the scan swap, which makes every flop larger.
proc scan_area {members} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    if {[dict exists $::scan_flops [$master getName]]} {
      set master [$db findMaster [dict get $::scan_flops [$master getName]]]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

proc make_fence {block name box members} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $members] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

set phy_io {}
foreach module $phy_fence_modules {
  set members [module_insts $block $module]
  if {[llength $members] == 0} {
    error "no cells of $module found"
  }
  set phy_io [concat $phy_io $members]
}
foreach iterm [$phy getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL RESET}} {
    continue
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {[$driver isOutputSignal] && [[$inst getMaster] getType] eq "CORE" && $inst ni $phy_io} {
      lappend phy_io $inst
    }
  }
}
set phy_fence_height [expr {[scan_area $phy_io] / $fence_utilization / $phy_width}]
set phy_fence_height [expr {max($phy_fence_min_height, $phy_fence_height)}]
set phy_fence [list $phy_x $halo_y1 $phy_x1 [expr {$halo_y1 + $phy_fence_height}]]
make_fence $block phy_io $phy_fence $phy_io

# History SRAM
# It sits north of the fence with its pins facing north (MX), so only the PHY's own signals pass it.
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram $inst
  }
}
if {$sram eq ""} {
  error "no $sram_master in the netlist"
}
set sram_master_db [$sram getMaster]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set sram_x [snap_down [expr {$spine_centre - $sram_width / 2.0}] $track_x_pitch]
set sram_y [snap_down [expr {[lindex $phy_fence 3] + $sram_gap}] $track_y_pitch]
place_block $sram $sram_x $sram_y MX
set sram_box [list [expr {$sram_x - $sram_halo}] [expr {$sram_y - $sram_halo}] \
  [expr {$sram_x + $sram_width + $sram_halo}] [expr {$sram_y + $sram_height + $sram_halo}]]
create_blockage -region $sram_box
puts [format "side passages beside %s: %.2f and %.2f um" [$sram getName] \
  [expr {$sram_x - $spine_x0}] [expr {$spine_x1 - $sram_x - $sram_width}]]

# Rows
# Rows remain only in the spine, a row halo north of the PHY's halo. The channels keep no rows:
# with TopMetal1 confined to the spine, their rails would be fed only along a partition's length of
# Metal1, so the channels carry wires alone.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
set spine_x0_dbu [expr {round($spine_x0 * $dbu)}]
set spine_x1_dbu [expr {round($spine_x1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set below_halo [expr {[$box yMin] < round(($halo_y1 + $row_halo) * $dbu)}]
  if {$below_halo || [$box xMax] <= $spine_x0_dbu || [$box xMin] >= $spine_x1_dbu} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box xMin] >= $spine_x0_dbu && [$box xMax] <= $spine_x1_dbu} {
    continue
  }
  set row_site [$row getSite]
  set step [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set x0 [expr {$origin + int(ceil(double(max($spine_x0_dbu, $origin) - $origin) / $step)) * $step}]
  set count [expr {(min($spine_x1_dbu, [$box xMax]) - $x0) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x0 $y $orient HORIZONTAL $count $step
}

# Partition port fences
# The top's registers that face partition N (u_portN) sit in the spine next to that partition's pin
# group.
foreach {name placement} $partitions {
  set inst [$block findInst $name]
  set ymin 1e9
  set ymax -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set ymin [expr {min($ymin, [$box yMin] / double($dbu))}]
    set ymax [expr {max($ymax, [$box yMax] / double($dbu))}]
  }
  set inst_box [$inst getBBox]
  set index [string range $name end end]
  set members [module_insts $block u_port$index]
  if {[llength $members] == 0} {
    error "no cells of u_port$index found"
  }
  set y0 [expr {max($ymin - $port_fence_margin, $halo_y1 + $phy_fence_height)}]
  set y1 [expr {$ymax + $port_fence_margin}]
  set width [expr {[scan_area $members] / $fence_utilization / ($y1 - $y0)}]
  set width [expr {$row_halo + max($port_fence_min_width, $width)}]
  if {[lindex $placement 0] eq "west"} {
    set x0 [expr {[$inst_box xMax] / double($dbu)}]
    set box [list $x0 $y0 [expr {$x0 + $width}] $y1]
  } else {
    set x1 [expr {[$inst_box xMin] / double($dbu)}]
    set box [list [expr {$x1 - $width}] $y0 $x1 $y1]
  }
  make_fence $block port$index $box $members
}

# Top ports
# The line pins lie on the PHY's own line pins at the south edge. Everything else enters from the
# north, inside the spine's width.
foreach iterm [$phy getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![string match line_* $pin]} {
    continue
  }
  set box [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
    }
  }
  set width [expr {[$box dx] / double($dbu)}]
  set height [expr {[$box dy] / double($dbu)}]
  place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0] \
    -pin_size [list $width $height]
}

place_pins -hor_layers $port_layer_horizontal -ver_layers $port_layer_vertical \
  -min_distance 2 -corner_avoidance 0 \
  -exclude left:* -exclude right:* -exclude bottom:* \
  -exclude top:0-[expr {$spine_x0 + 20}] -exclude top:[expr {$spine_x1 - 20}]-$die_width

# Save
report_design_area
file mkdir $build
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
