# Cut chain 0 in the middle

# Tie the scan input of the middle flop of chain 0 low, as an open link would read
set block [ord::get_db_block]
set chain_file [open $::env(CHAIN_FILE)]
set flops {}
while {[gets $chain_file line] >= 0} {
    if {[string match "chain 1 *" $line]} {
        break
    }
    if {[string match "flop *" $line]} {
        lappend flops [lindex [split $line " "] 1]
    }
}
close $chain_file
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set low [odb::dbNet_create $block cut_link_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] cut_link_tie]
[$tie findITerm L_LO] connect $low
[$victim findITerm SCD] connect $low
puts "cut_link: [$victim getName] now shifts in a constant 0"
