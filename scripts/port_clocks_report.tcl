# Clock arrivals at the registers on both sides of each partition port

set clock core_clk
set report [open $out_dir/port_clocks.rpt w]
puts $report "run $mode $corner clocks $clocks"
puts $report [format "mean %s %.4f" $clock [mean_clock_arrival $clock]]

# Register clock pins by instance
# Macros are no sinks of the tree and stay out, as in the sign-off's own mean.
set clock_pins {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[get_property [get_cells $instance] ref_name] in $sram_masters} continue
  dict set clock_pins $instance $name
}

# Registers on the port paths
# The scan ports carry no path in the functional mode, and the clock, the raw reset and the
# mode pins have no port register.
set register_sides {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [get_property $pin name]
    if {$port in {core_clk core_rst_n scan_en scan_mode} || [string match scan_* $port]} continue
    set found {inside {} top {}}
    foreach path [find_timing_paths -path_delay max -through $pin -group_path_count 1000 \
                    -endpoint_path_count 8 -unique_paths_to_endpoint] {
      foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        set name [get_full_name $end]
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![dict exists $clock_pins $instance]} continue
        set side [expr {[string match $partition/* $instance] ? "inside" : "top"}]
        dict lappend found $side $instance
        dict set register_sides $partition [dict get $clock_pins $instance] $side
      }
    }
    set inside [llength [lsort -unique [dict get $found inside]]]
    set top [llength [lsort -unique [dict get $found top]]]
    puts $report [format "port %s %s inside %d top %d" $partition $port $inside $top]
  }
}

# Arrival at each register
# Midway between the early and the late arrival of the rising edge, as the sign-off takes it.
dict for {partition registers} $register_sides {
  dict for {pin side} $registers {
    with_output_to_variable arrivals { report_arrival -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
      set arrival [format %.4f [expr {($early + $late) / 2}]]
    } else {
      set arrival -
    }
    puts $report [format "register %s %s %s %s" $partition $side $pin $arrival]
  }
}
puts $report "end $mode $corner"
close $report
