# Connections of a database, a line each, for the ECO's netlist comparison and its cone check
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_NETLIST) w]

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "inst [$inst getName] [$master getName] [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]"
    }
}
close $out
