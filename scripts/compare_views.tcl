# A level's Liberty views read back in OpenSTA, corner against corner
set name $::env(VIEW_NAME)
set dir $::env(VIEW_DIR)
set corners $::env(VIEW_CORNERS)
set clock_port $::env(VIEW_CLOCK)
set report [open $::env(VIEW_REPORT) w]

proc note {args} {
  puts $::report [join $args "\t"]
  flush $::report
}

# Ports of the level, from its netlist
set in [open $::env(VIEW_NETLIST)]
set text [read $in]
close $in
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text]
if {![llength $declarations]} {
  error "no port declarations in $::env(VIEW_NETLIST)"
}

# A wrapper with one instance, so that every arc of the model is timed from ports
set wrapper [file join $::env(VIEW_WORK) ${name}_views.v]
set out [open $wrapper w]
set names [lmap {line direction range port} $declarations { set port }]
puts $out "module ${name}_views ([join $names {, }]);"
foreach {line direction range port} $declarations {
  puts $out "  $direction $range$port;"
}
puts $out "  $name u_view ([join [lmap port $names { string cat . $port ( $port ) }] {, }]);"
puts $out "endmodule"
close $out

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [file join $dir ${name}_$corner.lib]
}
read_verilog $wrapper
link_design ${name}_views

# Ports against one clock at the clock port, with no delay outside
# The clock is propagated, so the model's own insertion delay counts. An ideal clock would take
# the clock tree path off every arc.
create_clock -name view_clock -period 1000 [get_ports $clock_port]
set_propagated_clock [all_clocks]
set inputs [delete_from_list [all_inputs] [get_ports $clock_port]]
set_input_delay 0 -clock view_clock $inputs
set_output_delay 0 -clock view_clock [all_outputs]

# The worst path's slack at a port, or an error where the model has no arc
proc slack {port side corner} {
  set direction [expr {[get_property $port direction] == "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay $side -corner $corner]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

note corners {*}$corners

# Insertion delay in each view, at the smallest clock slew
foreach side {min max} {
  set figures {}
  foreach corner $corners {
    set in [open [file join $dir ${name}_$corner.lib]]
    set text [read $in]
    close $in
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([-0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      error "${name}_$corner.lib has no ${side}_clock_tree_path arc"
    }
    lappend figures $value
  }
  note "$side insertion" $clock_port {*}$figures
}
set failed 0
set counted 0
set widest {}
foreach port [get_ports *] {
  set label [get_full_name $port]
  if {$label == $clock_port || [llength [get_ports -quiet $label]] == 0} continue
  set direction [get_property $port direction]
  set figures {}
  foreach corner $corners {
    if {$direction == "output"} {
      set value [slack $port max $corner]
      lappend figures [expr {$value == "" ? "" : 1000 - $value}]
    } else {
      set setup [slack $port max $corner]
      set hold [slack $port min $corner]
      lappend figures [expr {$setup == "" ? "" : 1000 - $setup}] [expr {$hold == "" ? "" : -$hold}]
    }
  }
  if {"" in $figures} {
    note unarced $label
    continue
  }
  incr counted
  if {$direction == "output"} {
    # Clock to output must shrink from each corner to the next faster one
    set ordered [expr {[lindex $figures 0] > [lindex $figures 1] && [lindex $figures 1] > [lindex $figures 2]}]
    if {!$ordered} {
      incr failed
      puts "FAIL $label clock to output [join $figures { / }] ps is not fastest at [lindex $corners end]"
    }
    dict lappend widest output [list $label {*}$figures]
  } else {
    dict lappend widest input [list $label {*}$figures]
  }
}

# The largest figures of each kind, for the report
foreach {kind index heading} {output 1 "clock to output" input 1 "setup" input 2 "hold"} {
  if {![dict exists $widest $kind]} continue
  set rows [lsort -real -decreasing -index $index [dict get $widest $kind]]
  foreach row [lrange $rows 0 4] {
    if {$kind == "output"} {
      note $heading [lindex $row 0] {*}[lmap value [lrange $row 1 end] { format %.1f $value }]
    } else {
      set picked [lmap {setup hold} [lrange $row 1 end] { format %.1f [expr {$index == 1 ? $setup : $hold}] }]
      note $heading [lindex $row 0] {*}$picked
    }
  }
}

# Named ports, every corner
foreach label $::env(VIEW_PORTS) {
  set found 0
  foreach kind {output input} {
    if {![dict exists $widest $kind]} continue
    foreach row [dict get $widest $kind] {
      if {[lindex $row 0] != $label} continue
      set found 1
      set values [lrange $row 1 end]
      if {$kind == "output"} {
        note "port clock to output" $label {*}[lmap value $values { format %.1f $value }]
      } else {
        note "port setup" $label {*}[lmap {setup hold} $values { format %.1f $setup }]
        note "port hold" $label {*}[lmap {setup hold} $values { format %.1f $hold }]
      }
    }
  }
  if {!$found} {
    error "$label is no timed port of $name"
  }
}
close $report

puts "[expr {$counted - $failed}] passed, $failed failed"
if {$failed || !$counted} {
  exit 1
}
