# Supply check

# Check that every cell and macro is on the supply
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply: [$inst getName] pin [[$iterm getMTerm] getName] is not on the supply"
            incr loose
        }
    }
}
if {$loose > 0} {
    error "$loose supply pins are not connected"
}

# Check that each supply net is one connected grid
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
