# Top's own scan chains stitched again once the clock tree stands, by clock gate first and
# location second

# Up to 32 flops share a gate at the top, and a scan link between two gates' flops crosses the
# tree above both, so it costs hold buffers. Each chain keeps a strip of the top's flops, west to
# east with the chain number, but takes them gate group by gate group: up the strip's west half by
# the groups' centres and down its east half, so that both ends stay on the south side by the
# chain's ports.

source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]

# The input pin that the chain's last flop feeds: the first of the port's own output buffers. Repair
# may have shared an inverter or buffer between the port and functional loads, so the walk stops at
# the first stage whose output feeds anything else, and at any inverter.
proc restitch_end_load { bterm } {
  set load ""
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads + [llength [$net getBTerms]] != 1 || $driver == "" || [$driver findITerm A] == "NULL" \
           || ![get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $driver]] is_buffer] } {
      break
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  return $load
}

# Removes the buffers and inverters that fed only an old link, up to the cell that drove them
proc restitch_remove_stub { net } {
  set removed 0
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch] } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return $removed
      }
      set driver [$iterm getInst]
    }
    if { $driver == "" || [$driver isDoNotTouch] || [$driver findITerm A] == "NULL" || ![restitch_is_repeater $driver] } {
      return $removed
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TOP_SCAN_CHAINS)
set first_port $::env(TOP_SCAN_FIRST)
set chain_max $::env(SCAN_CHAIN_MAX)

# Flops of the top: every cell with a scan input, as the slices are blocks
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" } {
    lappend flops $inst
  }
}
set count [llength $flops]
if { $count > $chains * $chain_max } {
  error "$count scan flops do not fit in $chains chains of $chain_max"
}

# Groups, west to east by their centres, each group's flops together from south to north
array set members {}
foreach inst $flops {
  lappend members([restitch_group $inst]) $inst
}
set groups {}
foreach name [array names members] {
  set sum_x 0
  set sum_y 0
  foreach inst $members($name) {
    lassign [restitch_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set size [llength $members($name)]
  lappend groups [list $name [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}
set groups [lsort -integer -index 1 $groups]
set ordered {}
foreach group $groups {
  set group_flops {}
  foreach inst $members([lindex $group 0]) {
    lappend group_flops [list $inst {*}[restitch_centre $inst] [lindex $group 1] [lindex $group 2]]
  }
  lappend ordered {*}[lsort -integer -index 2 $group_flops]
}

# Old links off. The slices' clock enable registers are dont_touch, which also bars their scan
# pins, so they are released for the restitch and held again after it.
set held {}
foreach inst $flops {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  foreach pin {SI QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
}
set old_links {}
foreach inst $flops {
  set link [[$inst findITerm SI] getNet]
  if { $link != "NULL" } {
    lappend old_links [$link getName]
  }
  [$inst findITerm SI] disconnect
}

set report [open $::env(REPORTS_DIR)/top_scan_chains_restitched.txt w]
set links 0
set total_length 0.0
for {set strip 0} {$strip < $chains} {incr strip} {
  set index [expr {$first_port + $strip}]
  set members_of_strip [lrange $ordered [expr {$strip * $count / $chains}] [expr {($strip + 1) * $count / $chains - 1}]]

  # The halves split between groups
  set middle [expr {[llength $members_of_strip] / 2}]
  while { $middle > 0 && $middle < [llength $members_of_strip] && \
          [lindex $members_of_strip $middle 3] == [lindex $members_of_strip [expr {$middle - 1}] 3] && \
          [lindex $members_of_strip $middle 4] == [lindex $members_of_strip [expr {$middle - 1}] 4] } {
    incr middle
  }
  set up [lsort -integer -index 4 [lrange $members_of_strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $members_of_strip $middle end]]
  set down [lsort -integer -decreasing -index 4 $down]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
    error "scan ports of chain $index are missing or unconnected"
  }
  set end_load [restitch_end_load $scan_out]
  set net [net_behind_buffers [$scan_in getNet]]
  set previous ""
  set length 0.0
  set chain_links 0
  foreach entry [concat $up $down] {
    lassign $entry inst x y
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $output connect $net
    }
    set group [restitch_group $inst]
    if { $previous != "" } {
      set length [expr {$length + (abs($x - $previous_x) + abs($y - $previous_y)) / double($dbu)}]
      if { $group != $previous } {
        incr chain_links
      }
    }
    set previous $group
    set previous_x $x
    set previous_y $y
  }

  if { $end_load != "" } {
    $end_load disconnect
    $end_load connect $net
  } elseif { [$scan_out getNet] != $net } {
    $scan_out disconnect
    $scan_out connect $net
  }
  incr links $chain_links
  set total_length [expr {$total_length + $length}]
  puts $report [format "chain %d: %d flops, %d links between groups, %.0f um between flops" $index \
    [llength $members_of_strip] $chain_links $length]
}

# Buffers left on old links, and chain nets that now load nothing
set stubs 0
foreach name [lsort -unique $old_links] {
  set link [$block findNet $name]
  if { $link != "NULL" } {
    incr stubs [restitch_remove_stub $link]
  }
}
set removed 0
foreach net [$block getNets] {
  if { [string match scan_chain_* [$net getName]] && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
close $report
puts [format "Top scan chains stitched again by gate: %d flops in %d chains, %d groups, %d links between groups, %.0f um in all, %d buffers of old links and %d unused chain nets removed" \
  $count $chains [llength $groups] $links $total_length $stubs $removed]
