# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each flop with its mux-D twin
# The twins have the same D, CLK, RESET_B and Q pins, so every connection carries over by name.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Find the scan enable
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable_net
}

# Replace every flop
# A master swap refuses a cell with more pins, so each flop is built anew under its own name.
set replaced 0
set left_alone {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {[dict exists $scan_twin $master_name]} {
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] "${name}.scan_twin"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SCE] connect $enable_net
        incr replaced
    } elseif {[regexp {^sg13g2_(s?df|dl[hl]r?q?_)} $master_name]} {
        lappend left_alone "$name ($master_name)"
    }
}

# Refuse storage without a scan twin
if {[llength $left_alone] > 0} {
    error "scan_insert: [llength $left_alone] storage cells have no scan twin: [lrange $left_alone 0 9]"
}
puts "scan_insert: replaced $replaced flops with mux-D scan flops"
