# Instances of one stage's database, for the area table by stage

set database $::env(AREA_DB)
set output $::env(AREA_OUT)
if {![file isfile $database]} {
  error "stage database $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Masters of the libraries, the rows' area, then one line an instance
set handle [open $output.new w]
puts $handle "# database $database"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    puts $handle [join [list master [$master getName] [$master getType] [$master isSequential] \
      [format %.4f $area]] \t]
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
puts $handle [join [list rows [format %.4f $row_area]] \t]

# The driven net tells a clock tree buffer from a timing buffer of the same master.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set driven_type none
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven_type [[$iterm getNet] getSigType]
      break
    }
  }
  puts $handle [join [list inst [$inst getName] [$master getName] $driven_type] \t]
}
close $handle
file rename -force $output.new $output
puts "AREA [llength [$block getInsts]] instances of $database in $output"
