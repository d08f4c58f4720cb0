set stage_input floorplan
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# SCAN FLOPS
# The scan twin has two more pins than the plain flop, which swapMaster refuses, so each flop is
# made again under its own name, with the same connections and placement group.
set swapped 0
foreach {plain scan} $scan_flops {
    set scan_master [$db findMaster $scan]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    }
}
puts "scan flops: $swapped"

# CLOCK GATES
# Synthesis ties the test enable of the gates it infers; in shift every gate must pass the clock.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set test_enable [$inst findITerm SCE]
    set tied [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tied ne "NULL" && $tied ne $scan_enable && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
    }
    incr gates
}
puts "clock gates on scan_en: $gates"

set plain_left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain_left }
}
if {$plain_left} {
    error "$plain_left flops have no scan twin"
}

write_db $build_dir/scan/$top.odb
