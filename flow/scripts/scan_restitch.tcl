# Scan chains stitched again once the clock tree stands, by clock gate first and location second

# Flops behind different gates share only the tree above those gates, so a scan link between them
# costs hold buffers. Each chain therefore runs through whole gate groups where it can. The chains
# keep their strips, west to east, and still run down the west half and back up the east half.

source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}

# Groups and their centres
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" } {
    lappend flops $inst
  }
}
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

# Flops in order of the groups' centres west to east, each group's flops together
set ordered {}
foreach group $groups {
  set group_flops {}
  foreach inst $members([lindex $group 0]) {
    lappend group_flops [list $inst {*}[restitch_centre $inst] [lindex $group 1] [lindex $group 2]]
  }
  lappend ordered {*}[lsort -integer -index 2 $group_flops]
}

# Old links off: the scan inputs, and the scan outputs' nets
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
set count [llength $ordered]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set links 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $ordered $first $last]

  # Down the west half by the groups' centres, up the east half
  set middle [expr {[llength $strip] / 2}]
  while { $middle > 0 && $middle < [llength $strip] && \
          [lindex $strip $middle 3] == [lindex $strip [expr {$middle - 1}] 3] && \
          [lindex $strip $middle 4] == [lindex $strip [expr {$middle - 1}] 4] } {
    incr middle
  }
  set down [lsort -integer -decreasing -index 4 [lrange $strip 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 4 [lrange $strip $middle end]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [net_behind_buffers [$scan_in getNet]]
  set previous ""
  foreach entry [concat $down $up] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
    set group [restitch_group $inst]
    if { $previous != "" && $group != $previous } {
      incr links
    }
    set previous $group
  }

  set old_net [$scan_out getNet]
  if { $old_net != $net } {
    $scan_out disconnect
    $scan_out connect $net
  }
  puts $report "chain $chain: [llength $strip] flops"
}

# Chain nets that now load nothing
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
close $report
puts "Scan chains stitched again by gate: $count flops in $chains chains, [llength $groups] groups, $links links between groups, $removed unused chain nets removed"
