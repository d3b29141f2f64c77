# Clock gate groups of scan flops, for stitching chains once the clock tree stands

proc restitch_is_repeater { inst } {
  set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# The clock gate above a flop, or the last buffer of the tree for a flop behind no gate
proc restitch_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      # The root gate counts as no gate: its flops go by their leaf buffer
      if { [llength [[[$driver findITerm CLK] getNet] getBTerms]] > 0 && $leaf != "" } {
        return $leaf
      }
      return [$driver getName]
    }
    if { ![restitch_is_repeater $driver] } {
      break
    }
    if { $leaf == "" } {
      set leaf [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $leaf
}

proc restitch_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
