# Scan twins of the kit's registers

# The twin keeps the drive strength and the threshold voltage. SDFH and SDFL
# have QN only, like the DFFHQN and DFFLQN that they replace.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  if { [regexp {^DFFLQNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    return "SDFLx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc registers { } {
  set registers {}
  foreach cell [get_cells -hierarchical -filter "is_sequential == 1"] {
    if { ![get_property [get_lib_cells -of_objects $cell] is_clock_gate] } {
      lappend registers [sta::sta_to_db_inst $cell]
    }
  }
  return $registers
}

# Removes a net that drives nothing, with the cells that drove only it
proc remove_dead_net { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" } {
        continue
      }
      if { [$iterm getIoType] == "OUTPUT" } {
        set used 1
      } elseif { [$iterm getIoType] == "INPUT" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { $used } {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# Follows a port buffer to the net that it drives
proc net_behind_buffers { net } {
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return $net
    }
    set cell [sta::db_inst_to_sta [[lindex $loads 0] getInst]]
    if { ![get_property [get_lib_cells -of_objects $cell] is_buffer] } {
      return $net
    }
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if { [$output getNet] == "NULL" } {
      return $net
    }
    set net [$output getNet]
  }
}
