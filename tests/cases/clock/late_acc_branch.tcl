# Delay the clk_acc branch

# Swap the first buffer behind the clk_acc gate for a delay cell, so that the whole gated branch is
# clocked late against the clk_core flops it exchanges data with
set block [ord::get_db_block]
set gate [$block findInst u_acc_gate.u_cell]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        puts "late_acc_branch: [$inst getName] is now a delay cell"
        break
    }
}
