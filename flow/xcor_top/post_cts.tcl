# After the clock tree

# Balance the clock taps
# The slices' view gives their registers' mean latency behind the clock pin. Its file also sets the
# variable that switches the constraints to the flat budget reference, which needs one corner loaded,
# so that variable is dropped again once read.
source [file join [file dirname [info script]] .. clock_taps.tcl]
source [regsub {_slow\.lib$} [lindex $::env(ADDITIONAL_SLOW_LIBS) 0] _slow.clock]
set slice_latency [dict get $::slice_clock_latency clk_core latency]
unset ::slice_clock_latency

# Hold the trunk where it stands while the taps are balanced
# Left movable, the repeaters drifted along the trunk by up to 500 um while the pads went in. They are
# released at the end, because cells that later steps fix in place would otherwise overlap them.
proc hold_trunk {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_* [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
            $inst setPlacementStatus $status
        }
    }
}
hold_trunk FIRM

# Split a tap's net over the fanout limit
# The tree builder can leave a tap over a narrow strip driving a dozen or more leaf buffers directly,
# and timing repair leaves clock nets alone, so sign-off's fanout limit of 8 would fail on it. The loads
# are cut into runs along x, each behind a buffer of its own, so every branch of the tap gains the same
# stage and the tap balance below takes up its delay.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_tap_* [$inst getName]]} {
        continue
    }
    set tap_name [$inst getName]
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set run [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 0}]] / double([llength $run]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]] / double([llength $run]) / $dbu}]
        set pins [lmap load $run {
            set iterm [lindex $load 2]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
            -buffer_name clock_split_${tap_name}_$group -net_name clock_split_${tap_name}_$group
    }
    puts "post_cts: $tap_name drove [llength $loads] loads, split into $groups runs"
}
detailed_placement
hold_trunk FIRM

# Pad the early taps up to the tap that is latest at the start
# The estimates here price the trunk's long wires above extraction, so the ECO balances the taps again
# on the routed wires.
for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set latencies [tap_latencies $slice_latency]
    if {$round == 1} {
        set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    }
    puts [format "post_cts: clock taps round %d, %d taps from %.3f to %.3f ns" $round [dict size $latencies] \
        [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]]]
    if {[pad_taps $latencies $latest 0.06] == 0} {
        break
    }
    detailed_placement
    hold_trunk FIRM
}
hold_trunk PLACED

# Read the constraints again
# Port budgets count from the registers' mean clock arrival, which is known only once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Time scan_en from the clock edge
# Both sign-off modes hold scan_en constant. With half a core period taken outside, its tree across the
# die to 3,000 scan flops and into the four slices led every repair, and functional paths were left
# about 1 ns short.
set_input_delay -clock clk_core 0.0 [get_ports scan_en]

# Drive the pulse-sync capture straight from its pin
# The capture flop stands beside the pin, and its window has only about 0.08 ns to spare at the slow
# corner once the constraints keep 0.2 ns for the neighbor's clock at each end. The input buffer would
# spend 0.1 ns of it on the setup side, so it is taken out, and the net is kept from repairs that would
# add delay for the hold margin. The ECO's last step puts back the one cell that centres the window on
# the routed wires.
set sync_loads [get_pins -of_objects [get_nets smp_sync] -filter "direction == input"]
if {[llength $sync_loads] != 1} {
    error "post_cts.tcl: smp_sync has [llength $sync_loads] loads"
}
set sync_buffer [get_cells -of_objects $sync_loads]
set sync_buffer_name [get_full_name $sync_buffer]
if {$sync_buffer_name ne "" && [string match sg13g2_buf_* [get_property $sync_buffer ref_name]]} {
    remove_buffers $sync_buffer_name
    puts "post_cts.tcl: removed $sync_buffer_name between smp_sync and its capture flop"
}
set sync_end [get_pins -of_objects [get_nets smp_sync] -filter "direction == input"]
if {![string match *sync_capture*/D [get_full_name $sync_end]]} {
    error "post_cts.tcl: smp_sync reaches [get_full_name $sync_end], not the capture flop"
}
set_dont_touch [get_nets smp_sync]

# Repair timing in three passes, each legalized
# One pass leaves the reset release from the synchronizer up to 2.5 ns short, on long chains of buffers
# across the die. A pass that starts from a legal placement with fresh estimates rebuilds more of them.
foreach pass {1 2 3} {
    repair_timing_helper
    detailed_placement
    estimate_parasitics -placement
}
