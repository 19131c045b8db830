# Delay the clk_acc branch

# Put two delay cells right behind the clk_acc gate, so that the whole gated branch is clocked about
# 1.2 ns late against the clk_core flops it exchanges data with. The tree may start with a buffer or an
# inverter there, so the cells are added rather than swapped in.
set block [ord::get_db_block]
set gate [$block findInst u_acc_gate.u_cell]
if {$gate eq "NULL"} {
    error "late_acc_branch: no clk_acc gate"
}
set gated [[$gate findITerm GCLK] getNet]
foreach stage {1 2} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$gated getName]] \
        -buffer_name late_acc_delay -net_name late_acc_delay
}
puts "late_acc_branch: two delay cells now drive the gated branch of [$gated getName]"
