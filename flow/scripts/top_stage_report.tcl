# Stage figures of the top: setup at the slow corner, hold, cells and threshold voltage mix

proc top_text {command} {
  with_output_to_variable text $command
  return $text
}

proc top_stage_report {stage} {
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/top_$stage.rpt w]

  # Setup at the slow corner, summed over the failing ends. The table of ends comes from the
  # layout tool's own report, which its load script defines as top_failing_paths. Ends reached
  # from test_mode, scan_en and mbist_mode are kept apart: the flow times them at the functional
  # clock, and every mode holds them constant.
  set failing $::env(REPORTS_DIR)/top_${stage}_failing_slow.tsv
  top_failing_paths slow $failing
  set in [open $failing]
  set columns [split [gets $in] "\t"]
  set slack_column [lsearch -exact $columns slack]
  set start_column [lsearch -exact $columns start]
  if {$slack_column < 0 || $start_column < 0} {
    error "no slack or start column in $failing"
  }
  foreach group {functional test} {
    set ends($group) 0
    set worst($group) ""
    set total($group) 0.0
  }
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    set slack [lindex $fields $slack_column]
    set group [expr {[lindex $fields $start_column] in {scan_en test_mode mbist_mode} ? "test" : "functional"}]
    if {$worst($group) == "" || $slack < $worst($group)} {
      set worst($group) $slack
    }
    if {$slack < 0} {
      incr ends($group)
      set total($group) [expr {$total($group) + $slack}]
    }
  }
  close $in
  foreach group {functional test} {
    if {$worst($group) == ""} {
      set worst($group) ">100"
    }
    puts $report [format "setup slow, %s: %d failing ends, WNS %s ps, TNS %.1f ps" $group $ends($group) \
      $worst($group) $total($group)]
  }

  # Hold at each corner, and its sum over both
  foreach corner {slow fast} {
    set worst_hold ""
    foreach line [split [top_text [list report_checks -path_delay min -corner $corner -group_path_count 1 -format end]] "\n"] {
      if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
        if {$worst_hold == "" || $slack < $worst_hold} {
          set worst_hold $slack
        }
      }
    }
    if {$worst_hold == ""} {
      error "no hold slack at $corner"
    }
    set hold($corner) $worst_hold
  }
  if {![regexp {(-?[0-9.]+)} [top_text {report_tns -min -digits 1}] -> hold_total]} {
    error "no hold figures"
  }
  puts $report [format "hold: WNS %.1f ps fast, %.1f ps slow, TNS %.1f ps" $hold(fast) $hold(slow) $hold_total]

  # Cells of the top, slices, taps and fill left out
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE" || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts $report [format "cells %d, area %.1f um2, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells $area \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]

  # Enable flops by their slices' clk_en pins
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] != $::env(TOP_SLICE_MASTER)} {
      continue
    }
    set enable [$slice findITerm clk_en]
    set pin [$enable getBBox]
    foreach iterm [[$enable getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
        puts $report [format "clk_en of %s from %s, %.1f um from the pin" [$slice getName] [[$iterm getInst] getName] \
          [expr {(abs([$driver xCenter] - [$pin xCenter]) + abs([$driver yCenter] - [$pin yCenter])) / double($dbu)}]]
      }
    }
  }

  # Slice clock pins against the mean register arrival, once the tree stands. Later stages read
  # the written constraints, which lack the helpers that the project's own define.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {[info commands mean_clock_arrival] == ""} {
      source /opt/signoff/sdc.tcl
    }
    foreach corner {slow fast} {
      puts $report [format "%s: mean register arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
      foreach slice [get_cells -filter "ref_name == $::env(TOP_SLICE_MASTER)" *] {
        set pin [get_full_name $slice]/clk
        set text [top_text [list report_arrival -scene $corner [get_pins $pin]]]
        puts $report "  $pin [lindex [split [string trim $text] "\n"] 0]"
      }
    }
  }
  close $report

  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end >> $::env(REPORTS_DIR)/top_$stage.rpt
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end >> $::env(REPORTS_DIR)/top_$stage.rpt
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format end >> $::env(REPORTS_DIR)/top_$stage.rpt
  report_checks -path_delay max -corner slow -group_path_count 2 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 >> $::env(REPORTS_DIR)/top_$stage.rpt
  report_checks -path_delay min -corner fast -group_path_count 2 -sort_by_slack -digits 1 >> $::env(REPORTS_DIR)/top_$stage.rpt

  set in [open $::env(REPORTS_DIR)/top_$stage.rpt]
  puts "Top $stage:"
  for {set line 0} {$line < 5} {incr line} {
    puts "  [gets $in]"
  }
  close $in
}
