# Hold recovery on the routed top: the hold buffers that scripts/hold_recovery.py found spare come
# out, the input-port paths below the port target get buffers before their endpoint pin, and the
# touched nets are routed again. Every other cell keeps its place and every other net its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(HOLD_RECOVERY_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc read_lines {path} {
  set handle [open $path r]
  set text [string trim [read $handle]]
  close $handle
  if {$text eq ""} {
    return {}
  }
  return [split $text "\n"]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}
remove_fillers
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# Spare hold buffers: the loads of each one's output go to its input net
set removed 0
set kept 0
foreach name [read_lines $::env(HOLD_RECOVERY_REMOVED)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no hold buffer $name in the routed top"
  }
  set in_net "NULL"
  set out_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "hold buffer $name has no input or no output net"
  }
  # A buffer between two ports' nets, on a net held by the flow, or before a cell held by the flow
  # (the clk_en flops by the slices' pins), stays
  set held_load 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getInst] isDoNotTouch]} {
      set held_load 1
    }
  }
  if {([llength [$in_net getBTerms]] > 0 && [llength [$out_net getBTerms]] > 0)
      || [$in_net isDoNotTouch] || [$out_net isDoNotTouch] || $held_load} {
    incr kept
    continue
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  touch $in_net
  incr removed
}
note "hold buffers taken out $removed, kept for their nets $kept"

# Buffers before the endpoints of short input-port paths, beside the endpoint's cell. A pin on a
# net held by the flow (the scan enable's tree) gets none, and the check after this stage still
# wants its hold met.
set added 0
set buffered {}
foreach line [read_lines $::env(HOLD_RECOVERY_ADDED)] {
  lassign [split $line "\t"] pin_name count
  set held_net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  if {[$held_net isDoNotTouch]} {
    note "no buffer before $pin_name, on the held net [$held_net getName]"
    continue
  }
  lappend buffered $pin_name
  for {set i 0} {$i < $count} {incr i} {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    insert_buffer -buffer_cell $::env(HOLD_RECOVERY_BUFFER) -net $net -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_port -net_name hold_port_net
    incr added
  }
  touch [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
}
note "buffers added before input-port endpoints $added"

# New cells are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Setup at the pins that got buffers, on estimated wires for the new nets
estimate_parasitics -placement
foreach pin_name $buffered {
  set setup [get_property [get_pins $pin_name] slack_max]
  note "setup slack at $pin_name after its buffers: [format %.1f $setup] ps"
  if {$setup < $::env(HOLD_RECOVERY_SETUP_KEEP)} {
    error "the buffers before $pin_name leave setup slack under $::env(HOLD_RECOVERY_SETUP_KEEP) ps"
  }
}

# Touched nets lose their wires and are routed again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets routed again $rerouted"
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
check_placement
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_hold_recovery_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_hold_recovery_antennas.log
if {![design_is_routed]} {
  error "the hold recovery left unrouted nets"
}
global_connect
note "antenna repair rounds $rounds"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $report
