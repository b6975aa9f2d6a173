# Scan chain stitching by location, shared by both levels

# Serpentine order
# Flops are taken stripe by stripe, west to east and back, from the south or from the north.
proc scan_serpentine {flops stripe_height from_north} {
  set stripe_dbu [ord::microns_to_dbu $stripe_height]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set stripe [expr {$y / $stripe_dbu}]
    if {$from_north} {
      set stripe [expr {-$stripe}]
    }
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $flop $stripe $key]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

# Chain ends
# A chain must not end on the first stage of a synchronizer, and it ends on a flop with a reset,
# so that scan_out is known once the functional reset has acted. The last flop that qualifies
# trades places with the last flop of the chain.
proc scan_has_reset {flop} {
  set reset [$flop findITerm RESET_B]
  if {$reset eq "NULL"} {
    return 0
  }

  # A reset pin that a tie cell holds, directly or through buffers and inverters that the
  # placer's repair may have added, is no reset
  set net [$reset getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc scan_safe_end {flops patterns} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern [$flop getName]]} {
        set first_stage 1
      }
    }
    if {!$first_stage && [scan_has_reset $flop]} {
      break
    }
  }
  if {$index < 0} {
    error "no flop of the chain can end it"
  }
  set last [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $last]]
}

# Chain end next to the pin
# Of the flops that may end a chain (a reset, and no synchronizer stage), the one nearest to
# the scan_out pin, so that scan_out is registered next to its pin like every other port.
proc scan_end_near {flops excluded bterm} {
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach flop $flops {
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$flop getName]]} {
        set skip 1
      }
    }
    if {$skip || ![scan_has_reset $flop]} {
      continue
    }
    set flop_box [$flop getBBox]
    set distance [expr {abs(([$flop_box xMin] + [$flop_box xMax]) / 2 - $pin_x) + \
      abs(([$flop_box yMin] + [$flop_box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no flop can end the chain of [$bterm getName]"
  }
  return $nearest
}

# Links the flops in order from entry_net and returns the net of the last flop's output
proc scan_link {flops entry_net} {
  set previous $entry_net
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  return $previous
}

# Replaces the driver of net by a buffer from source_net, and removes a driver that is left idle
proc scan_drive {block net source_net buffer_master name} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set idle 1
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set idle 0
        }
      }
      if {$idle} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $net

  # The buffer starts at the port or the first load, and legalization moves it into a row
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set box [[lindex $bterms 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  } else {
    set load [lindex [$net getITerms] 0]
    if {[$load getInst] eq $buffer} {
      set load [lindex [$net getITerms] 1]
    }
    $buffer setLocation {*}[[$load getInst] getLocation]
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tie cells that drive nothing after stitching
proc scan_remove_idle_ties {block tie_pattern} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match $tie_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        } else {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Chain file: chain, position from scan_in, instance
proc scan_write_chains {file_name chains} {
  set out [open $file_name w]
  puts $out "chain\tposition\tinstance"
  foreach {chain flops} $chains {
    set position 0
    foreach flop $flops {
      puts $out "$chain\t$position\t[$flop getName]"
      incr position
    }
  }
  close $out
}
