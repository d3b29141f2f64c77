# Hold slack through each hold buffer of the routed top, at one corner, on extracted wires
#
# The hold repairs of the tree and global-route stages work on estimated wires with both corners
# in one session. Sign-off reads extracted wires one corner at a time, and there most of the
# buffers that those repairs inserted sit on paths with tens of picoseconds to spare. This session
# gives, for one corner, each hold buffer's own delay and the worst hold slack through it, so
# that top_hold_recovery.tcl can take out the buffers that the paths do not need.
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)

# Wires extracted as the flow's final report does it. The constraints are sourced anew on them, so
# that the port budgets count from this layout's mean register arrival at this corner, as sign-off
# counts them; the SDC that the flow wrote after the tree keeps the reference register of that time.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(HOLD_TABLE)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
source $::env(HOLD_SDC)

set table [open $::env(HOLD_TABLE).part w]
proc row {args} {
  puts $::table [join $args \t]
}
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# The cell that drives an input pin's net, or the port's name, or '-'
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list - ""]
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [list cell [get_cells -of_objects $driver]]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return [list port $port]
  }
  return [list - ""]
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_min_$edge]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# Hold buffers, as the flow's repair names them
set inputs [all_inputs -no_clocks]
set buffers 0
foreach cell [get_cells -quiet hold*] {
  set name [plain $cell]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_min]
  # The buffer's delay: the larger of its rise and fall, each on the early arrival
  set delay ""
  foreach edge {rise fall} {
    set at_input [arrival $input $edge]
    set at_output [arrival $output $edge]
    if {$at_input ne "" && $at_output ne ""} {
      set edge_delay [expr {$at_output - $at_input}]
      if {$delay eq "" || $edge_delay > $delay} {
        set delay $edge_delay
      }
    }
  }
  if {$slack eq "" || $slack eq "INF" || $delay eq ""} {
    # An untimed buffer stays: nothing shows what it may give up
    set slack -
    set delay -
  } else {
    set slack [format %.2f $slack]
    set delay [format %.2f $delay]
  }
  lassign [driver_of $input] kind object
  set parent [expr {$kind eq "cell" ? [plain $object] : "-"}]
  # The worst hold path through the buffer from an input port, which flat timing counts from the
  # block's mean register arrival rather than the top's own
  set port_slack -
  set port_paths [find_timing_paths -path_delay min -from $inputs -through $output \
                    -group_path_count 1 -endpoint_path_count 1]
  foreach path $port_paths {
    set port_slack [format %.2f [get_property $path slack]]
  }
  # The other hold buffers on the worst path through this one and on its worst port path. Buffers
  # of separate trees can sit in series behind logic, and what is taken out of one is gone from
  # the others' paths too.
  set peers {}
  foreach path [concat $port_paths [find_timing_paths -path_delay min -through $output \
                                       -group_path_count 1 -endpoint_path_count 1]] {
    foreach point [get_property $path points] {
      if {[regexp {^(hold[0-9]+)/} [plain [get_property $point pin]] -> peer]
          && $peer ne $name && $peer ni $peers} {
        lappend peers $peer
      }
    }
  }
  set start -
  foreach edge {rise fall} {
    set at_input [arrival $input $edge]
    if {$at_input ne "" && ($start eq "-" || $at_input < $start)} {
      set start $at_input
    }
  }
  if {$start ne "-"} {
    set start [format %.2f $start]
  }
  row buffer $name [get_property $cell ref_name] $slack $delay $parent $port_slack $start \
    [expr {[llength $peers] ? [join [lsort $peers] ,] : "-"}]
  incr buffers
}

# Input ports' hold paths below the margin that flat timing needs at the ports
set short 0
foreach path [find_timing_paths -path_delay min -from $inputs \
                -slack_max $::env(HOLD_PORT_TARGET) -group_path_count 10000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    continue
  }
  set setup [get_property $end slack_max]
  row short [plain [get_property $path startpoint]] [plain $end] [format %.2f [get_property $path slack]] \
    [expr {$setup in {"" INF} ? "-" : [format %.2f $setup]}]
  incr short
}

# The worst hold path of the whole layout at this corner
set worst -
foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "-" || $slack < $worst} {
    set worst $slack
  }
}
row worst [expr {$worst eq "-" ? "-" : [format %.2f $worst]}]

row done $buffers $short
close $table
file rename -force $::env(HOLD_TABLE).part $::env(HOLD_TABLE)
puts "HOLD_SLACK buffers $buffers short $short"
