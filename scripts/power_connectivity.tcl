# Pins, ports and nets of a routed database, one line a connection
set out [open $::env(CONNECTIVITY) w]
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  puts $out [join [list port [$port getName] [$port getIoType] [$net getName]] \t]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $out [join [list pin [$inst getName] [$master getName] [$master getType] \
      [$mterm getName] [$mterm getIoType] [$net getName]] \t]
  }
}

close $out
puts "CONNECTIVITY [llength [$block getInsts]] instances"
