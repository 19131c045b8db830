# Skip one flop of top chain 5

# Collect the links of chain 5 in order
set block [ord::get_db_block]
set chain_file [open $::env(CHAIN_FILE)]
set links {}
set current -1
while {[gets $chain_file line] >= 0} {
    set words [split $line " "]
    if {[lindex $words 0] eq "chain"} {
        set current [lindex $words 1]
    } elseif {$current == 5 && [lindex $words 0] in {flop lockup}} {
        lappend links [lrange $words 0 1]
    }
}
close $chain_file

# Pick a flop near the middle with flops on both sides
# A lockup latch next to it would make the bypass cross a clock branch.
set middle [expr {[llength $links] / 2}]
while {[lmap link [lrange $links $middle-1 $middle+1] {lindex $link 0}] ne {flop flop flop}} {
    incr middle
    if {$middle >= [llength $links] - 1} {
        error "skip_flop: chain 5 has no flop between two flops"
    }
}
set victim [$block findInst [lindex $links $middle 1]]
set next [$block findInst [lindex $links [expr {$middle + 1}] 1]]

# Feed the next flop from the scan data of the skipped one
set scan_data [[$victim findITerm SCD] getNet]
[$next findITerm SCD] connect $scan_data
puts "skip_flop: chain 5 bypasses [$victim getName], so it is one flop short"
