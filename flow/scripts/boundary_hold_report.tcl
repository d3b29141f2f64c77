# Worst hold slack of every slice input at both corners, as the constraints give it

proc boundary_hold_report { stage } {
  set corners {slow fast}
  set path [file join $::env(REPORTS_DIR) ${stage}_boundary_hold.txt]
  set report [open $path w]
  puts $report [format "%-20s %9s %9s" port slow_ps fast_ps]

  set worst [dict create slow "" fast ""]
  set ports [lmap port [all_inputs] { list [get_full_name $port] $port }]
  set ports [lsort -dictionary -index 0 $ports]
  foreach entry $ports {
    lassign $entry name port
    if { $name == "clk" } {
      continue
    }
    set line [format "%-20s" $name]
    foreach corner $corners {
      set path_end [lindex [find_timing_paths -from $port -path_delay min -corner $corner] 0]
      if { $path_end == "" } {
        append line [format " %9s" untimed]
        continue
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      append line [format " %9.1f" $slack]
      set least [dict get $worst $corner]
      if { $least == "" || $slack < [lindex $least 0] } {
        dict set worst $corner [list $slack $name]
      }
    }
    puts $report $line
  }

  foreach corner $corners {
    if { [dict get $worst $corner] == "" } {
      error "no slice input has a hold path at the $corner corner"
    }
    lassign [dict get $worst $corner] slack name
    set line [format "worst %s %.1f ps at %s" $corner $slack $name]
    puts $report $line
    puts "Boundary hold, $line"
  }
  close $report
}
