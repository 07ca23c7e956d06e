# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# The scan flops have extra pins, so each flop is rebuilt under its own
# name with its connections. Flops with an asynchronous reset have no scan
# twin and stay out of the chains, which leaves only the reset
# synchronizers.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
        if {$twin eq "NULL"} {
            error "no scan twin SDF${edge}x${drive}_$suffix for $master_name"
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        $scan setLocation {*}$location
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^DFFASRHQN} $master_name]} {
        lappend kept [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "$master_name ([$inst getName]) has no scan twin with the same output"
    }
}
global_connect
puts "scan: $swapped flops swapped for scan flops, [llength $kept] asynchronous-reset flops kept"
foreach name $kept {
    puts "scan: kept $name"
}

# Check the clock gates' test enable
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            error "clock gate [$inst getName] has its test enable off scan_en"
        }
    }
}
