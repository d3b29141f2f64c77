# After the slice's clock tree: SRAM clocks, port budgets, repair

source [file join [file dirname [info script]] slice_report.tcl]
source [file join [file dirname [info script]] boundary_hold_report.tcl]

proc is_repeater { inst } {
  set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ungated part of the tree
# Breadth first from the root gate's output through the tree's repeaters. A
# leaf is a repeater there whose output reaches registers and no other repeater.
set clock_net [[$block findBTerm clk] getNet]
set root_gate [[lindex [$clock_net getITerms] 0] getInst]
set queue [list [[$root_gate findITerm GCLK] getNet]]
set leaves {}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || ![is_repeater $inst] } {
      continue
    }
    set next ""
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] } {
        set next [$term getNet]
      }
    }
    if { $next == "" || $next == "NULL" } {
      continue
    }
    set drives_repeaters 0
    foreach load [$next getITerms] {
      if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] && [is_repeater [$load getInst]] } {
        set drives_repeaters 1
      }
    }
    if { $drives_repeaters } {
      lappend queue $next
    } else {
      lappend leaves $inst
    }
  }
}
if { [llength $leaves] == 0 } {
  error "the tree has no ungated leaf buffer"
}

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest ungated leaf, so that it is clocked with the registers.
# The buffer is a strong one: the registers sit one leaf and one clock gate
# below that net, and a small buffer on the SRAM's clock pin came about 30 ps
# later than the write data's registers and cost two hold buffers on most bits.
set index 0
foreach entry $::slice_sram_clocks {
  lassign $entry inst_name pin_name
  set sram [$block findInst $inst_name]
  set clock_pin [$sram findITerm $pin_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if { !$found } {
    set box [$sram getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest == "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer_master [[ord::get_db] findMaster $::env(SLICE_SRAM_CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # West of the pin, clear of the 2 um halo; legalized below
  set clearance [expr {round(2.5 * $dbu)}]
  $buffer setLocation [expr {$pin_x - $clearance - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, fed like %s at %.1f um" $inst_name $pin_name [$net getName] \
    [$nearest getName] [expr {double($best) / $dbu}]]
  incr index
}

# Scan chains by clock gate
source [file join [file dirname [info script]] scan_restitch.tcl]

# Output buffers
# Every output port must meet a buffer. The scan chains are stitched to their
# output ports after the ports were buffered, so those ports get theirs here,
# of the kind that the other outputs have.
set port_buffer ""
set bare {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [is_repeater [$iterm getInst]] } {
      set buffered 1
      set port_buffer [[$iterm getInst] getMaster]
    }
  }
  if { !$buffered } {
    lappend bare $bterm
  }
}
if { [llength $bare] > 0 && $port_buffer == "" } {
  error "no buffered output port to take the buffer cell from"
}
set index 0
foreach bterm $bare {
  set buffer [odb::dbInst_create $block $port_buffer "output_buffer_$index"]
  set net [odb::dbNet_create $block "output_buffer_net_$index"]
  set inner [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $inner
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - round(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Output ports given a buffer: $index"

global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Port budgets from the built tree
# The constraints measure the port delays from the mean register arrival once
# the tree stands, so they are read again now.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slice_report 4_cts_tree

# Hold at the inputs before repair
boundary_hold_report 4_cts_tree

# Repair at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
slice_report 4_cts
