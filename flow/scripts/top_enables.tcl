# Each slice's clock enable flop, and any buffers after it, next to the slice's clk_en pin
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc lib_property {inst property} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {[llength $cells] == 0} {
    return 0
  }
  return [get_property [lindex $cells 0] $property]
}

set moved {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] != $::env(TOP_SLICE_MASTER)} {
    continue
  }
  set pin [$slice findITerm clk_en]
  set net [$pin getNet]
  if {$net == "NULL"} {
    error "[$slice getName]/clk_en is not connected"
  }

  # First row beyond the pin edge, in the spine
  set box [$pin getBBox]
  set x [$box xCenter]
  set edge_top [expr {[$box yCenter] > [[$slice getBBox] yCenter]}]
  set y ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $x || [$row_box xMax] < $x} {
      continue
    }
    if {$edge_top && [$row_box yMin] >= [[$slice getBBox] yMax]} {
      if {$y == "" || [$row_box yMin] < $y} {
        set y [$row_box yMin]
      }
    } elseif {!$edge_top && [$row_box yMax] <= [[$slice getBBox] yMin]} {
      if {$y == "" || [$row_box yMin] > $y} {
        set y [$row_box yMin]
      }
    }
  }
  if {$y == ""} {
    error "no row beside [$slice getName]/clk_en"
  }

  # Back from the pin through buffers and inverters to the register
  set chain {}
  set register ""
  while {$register == ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      error "[$slice getName]/clk_en has no driving cell"
    }
    lappend chain $driver
    if {[lib_property $driver is_sequential]} {
      set register $driver
    } elseif {[lib_property $driver is_buffer] || [lib_property $driver is_inverter]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      error "[$slice getName]/clk_en comes from [$driver getName], not from a register"
    }
  }

  # The flop's output also feeds the register read-back. At x1 it took 169 ps to reach the pin's
  # buffer and the top's side came to 255 ps of the 250 that the slice's enable budget leaves it
  # (flat timing). The strongest scan flop of its kind holds it near 150 ps, kept from resizing.
  set strong_name [regsub {x[0-9]+_} [[$register getMaster] getName] {x4_}]
  set strong [[ord::get_db] findMaster $strong_name]
  if {$strong == "NULL"} {
    error "no master $strong_name for [$register getName]"
  }
  $register swapMaster $strong
  set_dont_touch [get_cells [$register getName]]

  set origin [$register getLocation]
  foreach inst $chain {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    lappend moved $inst
  }
  puts [format "Enable of %s: %s moved %.1f um to (%.3f, %.3f)" [$slice getName] [$register getName] \
    [expr {(abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)) / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

source [file join [file dirname [info script]] top_port_registers.tcl]

# The logic ahead of the flops follows them; they stay put meanwhile, and legalization moves them
# to the nearest free sites
foreach inst $moved {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
