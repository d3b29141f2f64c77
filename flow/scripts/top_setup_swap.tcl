# Setup recovery on the routed top by threshold swap
#
# The flow's final report reads the top's setup with its own parasitics, and sign-off reads the
# paths from input ports up to 10 ps worse. This session times the routed top at SS on extracted
# wires with the memory test's constraints, which leave mbist_mode free and so time every
# functional path too, and moves the RVT and LVT cells of each path under the target to their
# SLVT twins. The twins have the same outline and pins, so no cell moves and no wire changes.
foreach lib $::env(SWAP_LIBS) {
  read_liberty $lib
}
read_db $::env(SWAP_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(SWAP_REPORT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
source $::env(SWAP_SDC)

set report [open $::env(SWAP_REPORT) w]
proc note {args} {
  puts $::report [join $args " "]
  flush $::report
  puts [join $args " "]
}

set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(SWAP_TARGET)

proc worst_setup {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

note "target [format %.1f $target] ps, worst setup before [format %.2f [worst_setup]] ps"

# Each round swaps the cells of every path still under the target, until none is left or a round
# finds nothing to swap
set swapped 0
for {set round 1} {$round <= $::env(SWAP_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $target -group_path_count 10000 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [$block findInst [get_full_name $cell]]
      set master [$inst getMaster]
      set name [$master getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavor]} {
        continue
      }
      # Registers and clock gates keep their threshold, so that the clock and hold stay as built
      if {[$inst isDoNotTouch] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      note "round $round [get_full_name $cell] $name -> [$twin getName], path to\
        [get_full_name [get_property $path endpoint]] at [format %.2f [get_property $path slack]] ps"
      incr changed
    }
  }
  note "round $round: [llength $paths] paths under the target, $changed cells swapped"
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}

set after [worst_setup]
note "cells swapped $swapped, worst setup after [format %.2f $after] ps"
if {$after < 0} {
  error "setup still misses by [format %.2f [expr {-$after}]] ps after $swapped swaps"
}
write_db $::env(SWAP_OUT)
close $report
puts "SETUP_SWAP swapped $swapped worst [format %.2f $after]"
