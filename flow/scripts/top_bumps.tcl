# Bumps at 50 um pitch over the whole top, VDD and VSS in a checkerboard, as power sources on M9
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

set pitch 50.0
set pad 16.0
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Array centred on the die, every pad inside it
set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]

# M9 straps of each supply
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M9"} {
        continue
      }
      lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $straps($net)] == 0} {
    error "$net has no M9 straps"
  }
}

# Points on the bump's own straps under its pad
set bumps {}
foreach net {VDD VSS} {
  set points($net) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    lappend bumps [list $row $column $net $x $y]
    set found 0
    foreach strap $straps($net) {
      lassign $strap xl yl xh yh
      set centre [expr {($xl + $xh) / 2.0 / $dbu}]
      if {abs($centre - $x) > $pad / 2} {
        continue
      }
      foreach offset {-6 -2 2 6} {
        set point_y [expr {$y + $offset}]
        if {$point_y * $dbu >= $yl && $point_y * $dbu <= $yh} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $centre $point_y]
          incr found
        }
      }
    }
    if {$found == 0} {
      error "bump at ($x, $y) finds no $net strap under its pad"
    }
  }
}

set out [open $::env(TOP_SOURCES) w]
puts $out "# Written by flow/scripts/top_bumps.tcl from the top's placed layout; make bump-sources copies it"
puts $out "# [llength $bumps] bumps, $columns by $rows at $pitch um, first at ([format %.3f $x0], [format %.3f $y0]) um, VDD where row + column is even"
puts $out "# Each bump feeds its own net's M9 straps under a $pad um pad"
puts $out {[power]}
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  foreach point $points($net) {
    puts $out "  $point,"
  }
  puts $out "\]"
}
close $out

set out [open [file rootname $::env(TOP_SOURCES)].csv w]
puts $out "row,column,net,x_um,y_um"
foreach bump $bumps {
  lassign $bump row column net x y
  puts $out [format "%d,%d,%s,%.3f,%.3f" $row $column $net $x $y]
}
close $out
puts "Bumps: [llength $bumps] ($columns x $rows), [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points"
