# Buffer a leaf of the reset tree

# Put one plain buffer between a leaf buffer and its reset pins, as timing repair would if it reached the
# tree. The leaf is the first one that the tree's naming gives.
set block [ord::get_db_block]
set leaf ""
foreach net [$block getNets] {
    if {[string match rst_tree_*_0_* [$net getName]] && ($leaf eq "" || [$net getName] < [$leaf getName])} {
        set leaf $net
    }
}
if {$leaf eq ""} {
    error "chain_buffer: no reset tree leaf"
}
$leaf setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] reset_chain]
set chained [odb::dbNet_create $block reset_chain]
foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $chained
    }
}
[$buffer findITerm A] connect $leaf
[$buffer findITerm X] connect $chained
$buffer setLocation {*}[[[lindex [$chained getITerms] 0] getInst] getLocation]
$buffer setPlacementStatus PLACED
puts "chain_buffer: a buffer now drives the pins of [$leaf getName]"
