# Cut the rails off the grid

# Remove the via stacks that join the Metal1 rails to the TopMetal1 straps, as if their connection
# were left out of the grid script
set cut 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [string match *_440_* [[$box getBlockVia] getName]]} {
            odb::dbSBox_destroy $box
            incr cut
        }
    }
}
puts "supply_cut: removed $cut VDD rail vias"
