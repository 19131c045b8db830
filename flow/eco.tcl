# Timing ECO on a routed database

# Each step runs in a session of its own with one corner loaded, because with two corners in one session
# the clk_smp latency of one corner leaks into the other, and port budgets and hold checks on clk_smp
# paths are then wrong by up to 0.1 ns.
set step $::env(ECO_STEP)
set work $::env(ECO_DIR)
set setup_margin 0.06
set hold_keep 0.1
set hold_margin 0.08
file mkdir $work

source [file join [file dirname [info script]] extract.tcl]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DB_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Extract the routed wires at the corner
proc extract_corner {work} {
    write_corner_spefs $work $::env(ECO_CORNER)
    read_spef $work/$::env(ECO_CORNER).spef
}
extract_corner $work

# Read the constraints of one mode
# The port budgets take their reference pin from the clock arrivals, so the parasitics come first.
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
if {[info exists ::env(SLICE_CLOCK_FILE)] && $::env(SLICE_CLOCK_FILE) ne ""} {
    source $::env(SLICE_CLOCK_FILE)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Names of the cells on a path
proc path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    return [lsort -unique $cells]
}

proc worst_slacks {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "eco: %s %s %s worst setup %.3f ns, worst hold %.3f ns" $label $::env(ECO_MODE) \
        $::env(ECO_CORNER) $setup $hold]
}

# Record every net's pins
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Median of a list of coordinates, the upper one of an even count
proc median {values} {
    return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}

# Legalize, and route again every net whose pins changed
proc route_changed {before work} {
    detailed_placement
    check_placement -verbose
    set after [net_signatures]
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -verbose 1
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
            -verbose 1
    }
    write_db $::env(ECO_DB_FILE)
}

if {$step eq "find"} {
    # List the short endpoints and the hold buffers on their paths
    set candidates {}
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    foreach path_end $ends {
        set end [get_full_name [[$path_end path] pin]]
        puts [format "eco: short endpoint %s %.3f ns" $end [expr {[$path_end slack] * 1e9}]]
        foreach cell [path_cells $path_end] {
            if {[string match hold* $cell]} {
                lappend candidates $cell
            }
        }
    }
    set file [open $work/candidates.txt w]
    puts $file [join [lsort -unique $candidates] "\n"]
    close $file
    puts "eco: [llength $ends] short endpoints, [llength [lsort -unique $candidates]] hold buffers on their paths"
    worst_slacks before

} elseif {$step eq "judge"} {
    # Keep a hold buffer unless hold at its output outlasts its own delay and the others taken on that path
    set file [open $work/candidates.txt]
    set candidates [split [string trim [read $file]] "\n"]
    close $file
    set removable {}
    set taken [dict create]
    foreach cell $candidates {
        if {$cell eq ""} {
            continue
        }
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        set input [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
        set slack [get_property $output slack_min]
        set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        set ends [lsort -unique [lmap path_end [find_timing_paths -path_delay min -through $output \
            -group_path_count 100 -endpoint_path_count 1] {get_full_name [[$path_end path] pin]}]]
        set spent 0.0
        foreach end $ends {
            if {[dict exists $taken $end]} {
                set spent [expr {max($spent, [dict get $taken $end])}]
            }
        }
        set left [expr {$slack - $spent - $delay}]
        if {$left >= $hold_keep} {
            lappend removable $cell
            foreach end $ends {
                dict set taken $end [expr {$spent + $delay}]
            }
        }
        puts [format "eco: %s hold %.3f ns, delay %.3f ns, %.3f ns left: %s" $cell $slack $delay $left \
            [expr {$left >= $hold_keep ? "removable" : "kept"}]]
    }
    set file [open $work/removable_$::env(ECO_MODE).txt w]
    puts $file [join $removable "\n"]
    close $file
    worst_slacks before

} elseif {$step eq "clock"} {
    # Straighten the sample clock's tree
    # The tree builder leaves branches of clk_smp that run back and forth along the north strip (one
    # branch to the beam register copies crossed it four times), and on routed wires those sinks came up
    # to 1 ns after the strip's ends. Each tree cell that drives only other tree cells goes to the median
    # of its driver and its loads, from the leaves up, in two passes. The cells that drive registers or
    # the clock gate stay, and so do the trunk's repeaters, which are kept from every later step.
    set block [ord::get_db_block]
    set source [get_full_name [lindex [get_property [get_clocks clk_smp] sources] 0]]
    set root [[$block findITerm $source] getNet]
    set tree {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend tree $inst
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    set before [net_signatures]
    global_route -start_incremental
    set moved 0
    foreach pass {1 2} {
        foreach inst [lreverse $tree] {
            set loads {}
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] == 0} {
                continue
            }
            set inner 1
            foreach load $loads {
                if {[lsearch -exact $tree $load] < 0} {
                    set inner 0
                }
            }
            if {!$inner || [$inst isDoNotTouch]} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [[[$inst findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            foreach cell $loads {
                set box [$cell getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x [median $xs]
            set y [median $ys]
            set box [$inst getBBox]
            set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
            if {abs($dx) + abs($dy) > 20 * [$block getDefUnits]} {
                lassign [$inst getLocation] left bottom
                $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
                incr moved
            }
        }
    }
    puts "eco: clk_smp tree of [llength $tree] cells, $moved moved to the median of their driver and loads"
    route_changed $before $work
    extract_corner $work

    # Speed up the late branches
    # Registers placed away from the rest of their group, such as the register file's pair and active
    # copies along the north strip, hang on long tree branches and came up to 0.6 ns after the median of
    # the top's registers, and the next step would then delay all of clk_smp toward them. Each tree buffer
    # of which at least half the registers are more than 0.3 ns after the median grows one size, round
    # by round, on the present parasitics, and the changed cells are routed once at the end. The trunk's
    # cells, which are kept from changes, stay as they are.
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set before [net_signatures]
    global_route -start_incremental
    set grown 0
    for {set round 1} {$round <= 4} {incr round} {
        set arrivals [dict create]
        foreach pin [all_registers -clock {clk_core clk_smp} -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                dict set arrivals [get_full_name $pin] $arrival
            }
        }
        set sorted [lsort -real [dict values $arrivals]]
        set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
        set late_counts [dict create]
        set late 0
        dict for {name arrival} $arrivals {
            if {$arrival <= $middle + 0.3} {
                continue
            }
            incr late
            set net [[$block findITerm $name] getNet]
            while {[set driver [$net getFirstOutput]] ne "NULL" \
                    && [lsearch -exact $sizes [[[$driver getInst] getMaster] getName]] >= 0} {
                dict incr late_counts [[$driver getInst] getName]
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        set round_grown 0
        dict for {name count} $late_counts {
            set inst [$block findInst $name]
            set size [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$size == [llength $sizes] - 1 || [$inst isDoNotTouch]} {
                continue
            }
            set sinks 0
            set nets [list [[$inst findITerm X] getNet]]
            while {[llength $nets] > 0} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {[lsearch -exact $sizes [[$load getMaster] getName]] >= 0} {
                        lappend nets [[$load findITerm X] getNet]
                    } else {
                        incr sinks
                    }
                }
            }
            if {$sinks > 0 && 2 * $count >= $sinks} {
                replace_cell [get_cells $name] [get_lib_cells */[lindex $sizes [expr {$size + 1}]]]
                incr round_grown
            }
        }
        puts [format "eco: registers' clock median %.3f ns, latest %.3f ns, %d more than 0.3 ns late, %d tree cells grown" \
            $middle [lindex $sorted end] $late $round_grown]
        incr grown $round_grown
        if {$round_grown == 0} {
            break
        }
    }
    if {$grown > 0} {
        route_changed $before $work
        extract_corner $work
    } else {
        global_route -end_incremental
    }

    # Balance the clock taps on the routed wires
    # The tree step padded the taps on estimates, which price the trunk's long wires above extraction,
    # so the taps with long trunks come early here and the padded ones late. The taps are brought to the
    # latest latency that every tap can reach with its pads taken out, so that the insertion delay, and
    # with it the derates' share of the smp_sync window, stays as low as the trunk allows.
    source [file join [file dirname [info script]] clock_taps.tcl]
    for {set round 1} {$round <= 6} {incr round} {
        set latencies [tap_latencies [dict get $::slice_clock_latency clk_core latency]]
        if {[dict size $latencies] == 0} {
            break
        }
        if {$round == 1} {
            set target [tap_floor $latencies]
        }

        # Raise the target to any tap that is late with no pads left
        # A pad taken out saves a little less than the 0.115 ns that the floor counts on.
        dict for {name time} $latencies {
            if {[llength [tap_pads $name]] == 0} {
                set target [expr {max($target, $time)}]
            }
        }
        set off [dict filter $latencies script {name time} {expr {abs($time - $target) > 0.06}}]
        puts [format "eco: clock taps from %.3f to %.3f ns, target %.3f ns, %d off" \
            [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]] \
            $target [dict size $off]]
        if {[dict size $off] == 0} {
            break
        }
        set before [net_signatures]
        global_route -start_incremental
        set changed [unpad_taps $latencies $target 0.06]
        incr changed [pad_taps $latencies $target 0.06]
        if {$changed == 0} {
            global_route -end_incremental
            break
        }
        route_changed $before $work
        extract_corner $work
    }

    # Bring the early clk_smp registers within 0.62 ns of the latest
    # The strip's two ends still lead the beam register copies. A buffer goes in front of the registers
    # of each leaf net that reaches one of them too early, round by round. Each buffer also moves the
    # mean that the port budgets refer to, and with it the pulse-sync window, so the bound stays near
    # the 0.7 ns limit.
    for {set round 1} {$round <= 6} {incr round} {
        set arrivals [dict create]
        set pins [dict create]
        foreach pin [all_registers -clock clk_smp -clock_pins] {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
            dict set pins [get_full_name $pin] $pin
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set early_nets [dict create]
        dict for {name arrival} $arrivals {
            if {$latest - $arrival > 0.62} {
                set net [[$block findITerm $name] getNet]
                dict lappend early_nets [$net getName] [dict get $pins $name]
            }
        }
        puts [format "eco: clk_smp registers %.3f to %.3f ns, %d leaf nets early" \
            [tcl::mathfunc::min {*}[dict values $arrivals]] $latest [dict size $early_nets]]
        if {[dict size $early_nets] == 0} {
            break
        }
        set before [net_signatures]
        global_route -start_incremental
        dict for {name loads} $early_nets {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name smp_balance -net_name smp_balance
        }
        route_changed $before $work
        extract_corner $work
    }

    # Bring the early clk_core registers within 0.65 ns of the top's latest
    # The flat skew of clk_core spans the top's registers on both clocks and the slices'. With the pair
    # group's copies along the north strip last, the read port's and the multiply-accumulators' leaves
    # stood 0.70 ns before them. A buffer goes in front of the flops of each top leaf net that is too early.
    set bound 0.65
    for {set round 1} {$round <= 4} {incr round} {
        set latest -1e9
        foreach pin [all_registers -clock {clk_core clk_smp} -clock_pins] {
            if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
                set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            }
        }
        set early_nets [dict create]
        set earliest 1e9
        foreach pin [all_registers -clock clk_core -clock_pins] {
            if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set earliest [expr {min($earliest, $arrival)}]
            if {$latest - $arrival > $bound} {
                set net [[$block findITerm [get_full_name $pin]] getNet]
                dict lappend early_nets [$net getName] $pin
            }
        }
        puts [format "eco: top flops on clk_core from %.3f ns, latest on either clock %.3f ns, %d leaf nets early" \
            $earliest $latest [dict size $early_nets]]
        if {[dict size $early_nets] == 0} {
            break
        }
        set before [net_signatures]
        global_route -start_incremental
        dict for {name loads} $early_nets {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name core_balance -net_name core_balance
        }
        route_changed $before $work
        extract_corner $work
    }

    # Balance the slices' clock pins
    # clk_acc's skew across the four slices is the spread of their clk_core pins plus the skew inside one
    # slice (0.39 ns). The tree builder balances the pins on estimated wires only, and the routed spread
    # is up to 0.35 ns, so each early pin gets buffers until all four lie within 0.1 ns of the latest.
    # A pin also gets one while the slice's registers, taken at the mean latency of its clock view, would
    # stand more than 0.65 ns before the top's latest flop, which the flat skew of clk_core counts too.
    set slice_clocks [get_pins u_slice*/clk_core]
    if {[llength $slice_clocks] != 4} {
        error "eco.tcl: expected four slice clock pins, found [llength $slice_clocks]"
    }
    for {set round 1} {$round <= 8} {incr round} {
        set arrivals [dict create]
        foreach pin $slice_clocks {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set top_latest -1e9
        foreach pin [all_registers -clock {clk_core clk_smp} -clock_pins] {
            if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
                set top_latest [expr {max($top_latest, [get_property $pin arrival_max_rise])}]
            }
        }
        set floor [expr {$top_latest - 0.65 - [dict get $::slice_clock_latency clk_core latency]}]
        set early [dict keys [dict filter $arrivals script {name arrival} \
            {expr {$latest - $arrival > 0.1 || $arrival < $floor}}]]
        puts "eco: slice clock arrivals [dict map {name arrival} $arrivals {format %.3f $arrival}], floor [format %.3f $floor]"
        if {[llength $early] == 0} {
            break
        }

        # Take a pad out of the latest pin's tap where that alone brings the four together
        # A delay buffer adds about 0.16 ns, more than the bound, so buffering the early pins can overshoot
        # the latest and buffer the rest in the next round: three slices then stood 0.1 ns later than the
        # taps' target, and the top's view of its insertion delay 0.27 ns above the top's own registers.
        set latest_name [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
        set others [dict values [dict remove $arrivals $latest_name]]
        set lowered [expr {$latest - 0.115}]
        set low [expr {min($lowered, [tcl::mathfunc::min {*}$others])}]
        set high [expr {max($lowered, [tcl::mathfunc::max {*}$others])}]
        set tap [[[[$block findITerm $latest_name] getNet] getFirstOutput] getInst]
        set before [net_signatures]
        global_route -start_incremental
        if {[string match clock_tap_* [$tap getName]] && [llength [tap_pads [$tap getName]]] > 0 \
                && $high - $low <= 0.1 && $low >= $floor} {
            unpad_tap [$tap getName] 1
            puts "eco: one pad out of [$tap getName] in front of $latest_name"
        } else {
            foreach name $early {
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] -buffer_name slice_clock_delay \
                    -net_name slice_clock_delay
            }
        }
        route_changed $before $work
        extract_corner $work
    }
    if {$round == 1} {
        write_db $::env(ECO_DB_FILE)
    }
    worst_slacks after

} elseif {$step eq "hold"} {
    # Take no common-path credit for hold at the outputs
    # An output's budget refers to the register nearest the mean clock arrival. Across the hierarchy that
    # register is picked among the slices' too, so its common clock path with the launching flop, and the
    # credit that hold takes from it, is not the one that the top sees.
    set tightened 0
    foreach port [all_outputs] {
        set ends [find_timing_paths -path_delay min -to $port]
        if {[llength $ends] == 0} {
            continue
        }
        set path_end [lindex $ends 0]
        set credit [sta::time_sta_ui [expr {abs([$path_end check_crpr])}]]
        set clock [get_name [$path_end target_clk]]
        if {![$path_end is_output_delay] || $credit == 0 || ![dict exists $::budget_edges $clock]} {
            continue
        }
        set_output_delay {*}[dict get $::budget_edges $clock] -min [expr {-[sta::time_sta_ui [$path_end margin]] - $credit}] \
            -add_delay $port
        incr tightened
    }
    puts "eco: $tightened outputs held without common-path credit"

    # Repair hold at the fast corner with a margin
    worst_slacks before
    set before [net_signatures]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
    route_changed $before $work
    extract_corner $work
    worst_slacks after

} elseif {$step eq "repair"} {
    # Take out the hold buffers that every mode can spare
    set lists {}
    foreach mode $::env(ECO_JUDGED_MODES) {
        set file [open $work/removable_$mode.txt]
        lappend lists [split [string trim [read $file]] "\n"]
        close $file
    }
    set removable {}
    foreach cell [lindex $lists 0] {
        set everywhere [expr {$cell ne ""}]
        foreach other [lrange $lists 1 end] {
            if {$cell ni $other} {
                set everywhere 0
            }
        }
        if {$everywhere} {
            lappend removable $cell
        }
    }
    worst_slacks before

    set before [net_signatures]
    global_route -start_incremental

    # A buffer removal with an empty list would strip every buffer, the clock tree too
    if {[llength $removable] > 0} {
        puts "eco: removing [join $removable {, }]"
        remove_buffers {*}$removable
    } else {
        puts "eco: no hold buffer to remove"
    }

    # Repair slew and capacitance on the corner's parasitics
    repair_design -verbose

    # Repair setup and recovery on the failing paths only
    # Cells are sized up and buffers added, and no other cell changes, so that passing paths keep their
    # routed wires.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_size_down -skip_buffer_removal \
        -skip_gate_cloning -skip_pin_swap -verbose

    route_changed $before $work

    # Time the result on fresh wires
    extract_corner $work

    # Delay the clock of captures from ports and slices still short of the margin
    # Such a path starts at a port budget or at a slice's output and crosses no register of the top, so
    # once sizing is spent only a later capture edge helps. One buffer on the flop's clock pin moves its
    # edge later, and the hold steps that follow keep its hold. This is judged on the routed wires,
    # because the repair's own estimates put some of these paths above the margin.
    set delayed [dict create]
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $setup_margin] {
        # The path's pins run from its endpoint back to its start, through the launching clock if any
        set pins [[$path_end path] pins]
        set end [lindex $pins 0]
        set start [get_full_name [lindex $pins end]]
        set launched [lsearch -glob [lmap pin $pins {get_full_name $pin}] */CLK]
        if {[llength [get_ports -quiet $start]] == 0 || $launched >= 0 \
                || [llength [get_ports -quiet [get_full_name $end]]] > 0} {
            continue
        }

        # Leave the pulse-sync capture to its data path
        # Its window is centred by the hold repair against the constraints' tolerance, and a later clock
        # would spend clk_core's skew budget instead.
        if {$start eq "smp_sync"} {
            continue
        }

        # Leave paths that a clock launches through a slice
        # Their trace starts at the clock's port, since the slice's clock pin is no register's. A later
        # capture clock there made the framer's capture flop the latest clk_smp register, 0.737 ns after
        # the earliest; such a path is repaired in its data path, where a hold cell may go.
        if {$start in $clock_sources} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
            if {[string match */CLK [get_full_name $pin]]} {
                dict set delayed [get_full_name $pin] $pin
            }
        }
    }
    if {[dict size $delayed] > 0} {
        set before [net_signatures]
        global_route -start_incremental
        dict for {name pin} $delayed {
            puts "eco: delaying the clock of $name"
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name port_capture_delay \
                -net_name port_capture_delay
        }
        route_changed $before $work
        extract_corner $work
    }
    worst_slacks after
    report_checks -path_delay max -group_path_count 3 -format end

} elseif {$step eq "antenna"} {
    # Cut long top wires at the slice inputs that the antenna rule would fail
    # The slice's abstract gives each input's gate area on Metal5, the layer by which the slice reaches the
    # gate inside, so the router's check and repair count no gate on the top's wires to a slice pin, and
    # sign-off, which counts the gate at the pin, read a ratio of 694 against 200 on the Metal3 wire into
    # u_slice2/smp_phase[0], whose diode the router had joined above Metal3. In this session alone each
    # block input also gets its gate area at the pin (the largest that its abstract gives), the router's
    # check lists the slice pins that then fail, and each of them gets a buffer of its own beside it, so
    # that the long wire ends at a cell's gate, which the router's own repair sees. The buffers come ahead
    # of the second round, which repairs the timing around them. The gate areas at the pins stay in the
    # database, so that the later steps' antenna checks see them too.
    set block [ord::get_db_block]
    set added {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} {
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || ![$mterm hasDefaultAntennaModel]} {
                    continue
                }
                set model [$mterm getDefaultAntennaModel]
                set area 0.0
                foreach entry [$model getGateArea] {
                    set area [expr {max($area, [lindex $entry 0])}]
                }
                if {$area > 0} {
                    $model addGateAreaEntry $area
                    lappend added $mterm
                }
            }
        }
    }
    check_antennas -report_file $work/antenna_at_pins.rpt
    set file [open $work/antenna_at_pins.rpt]
    set text [read $file]
    close $file
    set pins {}
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\(xcor_slice\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*Pin:} $line]} {
            set pin ""
        } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    puts "eco: [llength $pins] slice inputs whose top wire breaks the antenna rule with the gate at the pin"
    if {[llength $pins] == 0} {
        write_db $::env(ECO_DB_FILE)
    } else {
        set before [net_signatures]
        global_route -start_incremental
        foreach name $pins {
            set sta_pin [get_pins $name]
            set iterm [$block findITerm $name]
            set box [$iterm getBBox]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $sta_pin -buffer_name slice_input_repeater \
                -net_name slice_input_repeater -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]]
            puts "eco: a buffer beside $name"
        }
        route_changed $before $work
    }

} elseif {$step eq "centre"} {
    # Centre the pulse-sync window in its data path
    # The constraints widen the window for the neighbor's clock by 0.2 ns at each end, so the neighbor's
    # clock may be late by 0.2 ns plus the setup slack and early by 0.2 ns plus the hold slack. The pin
    # reaches the capture flop through one cell, because sign-off wants a buffer between every input and
    # its logic: the one of the candidates that leaves the shorter of those two ends the longest with
    # both slacks met, or else the one whose shorter slack is the longest. The fast corner's hold only
    # gains from the cell, since every candidate is slower at the slow corner.
    set ::window_late 0.2
    set ::window_early 0.2
    proc window_score {setup hold} {
        if {$setup >= 0 && $hold >= 0} {
            return [expr {min($setup + $::window_late, $hold + $::window_early)}]
        }
        return [expr {min($setup, $hold) - 10.0}]
    }
    set capture [get_pins -of_objects [get_nets smp_sync] -filter "direction == input"]
    if {[llength $capture] != 1 || ![string match *sync_capture*/D [get_full_name $capture]]} {
        error "eco.tcl: smp_sync does not reach the capture flop alone"
    }
    proc sync_slacks {capture} {
        set setup [get_property [lindex [find_timing_paths -from [get_ports smp_sync] -to $capture -path_delay max] 0] slack]
        set hold [get_property [lindex [find_timing_paths -from [get_ports smp_sync] -to $capture -path_delay min] 0] slack]
        return [list $setup $hold]
    }
    lassign [sync_slacks $capture] setup hold
    puts [format "eco: smp_sync window, setup %.3f ns, hold %.3f ns beyond the tolerance, pin to flop" $setup $hold]
    unset_dont_touch [get_nets smp_sync]
    set before [net_signatures]
    global_route -start_incremental
    set best {}
    set best_score -1e9
    foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        insert_buffer -buffer_cell $cell -load_pins $capture -buffer_name sync_delay -net_name sync_delay
        set added [get_cells -of_objects [get_pins -of_objects [get_nets smp_sync] -filter "direction == input"]]
        if {[llength $added] != 1 || [get_property $added ref_name] ne $cell} {
            error "eco.tcl: the trial $cell did not land between smp_sync and its capture flop"
        }
        lassign [sync_slacks $capture] trial_setup trial_hold
        puts [format "eco: with %s, setup %.3f ns, hold %.3f ns" $cell $trial_setup $trial_hold]
        set score [window_score $trial_setup $trial_hold]
        if {$score > $best_score} {
            set best $cell
            set best_score $score
        }
        remove_buffers [get_full_name $added]
    }
    insert_buffer -buffer_cell $best -load_pins $capture -buffer_name sync_delay -net_name sync_delay
    puts "eco: $best between smp_sync and its capture flop"

    # Delay the capture clock where the data path alone leaves setup short
    # When the tree has come out with the capture flop earlier than the clk_smp registers that its budget
    # refers to, even the fastest data path misses setup while hold keeps more than the whole shortfall.
    # One cell on the capture flop's clock pin then moves the window back, chosen as above. It only goes
    # in where it lengthens the shorter end.
    lassign [sync_slacks $capture] setup hold
    if {$setup < 0 && $hold > -$setup} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $capture] -filter "name == CLK"]
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin -buffer_name sync_clock_delay \
            -net_name sync_clock_delay
        set clock_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
        if {[string first sync_clock_delay [get_full_name $clock_cell]] != 0} {
            error "eco.tcl: the clock delay did not land on the capture flop's clock pin"
        }
        set clock_best {}
        set clock_score [window_score $setup $hold]
        foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
            replace_cell $clock_cell [get_lib_cells */$cell]
            lassign [sync_slacks $capture] trial_setup trial_hold
            puts [format "eco: capture clock through %s, setup %.3f ns, hold %.3f ns" $cell $trial_setup $trial_hold]
            set score [window_score $trial_setup $trial_hold]
            if {$score > $clock_score} {
                set clock_best $cell
                set clock_score $score
            }
        }
        if {$clock_best eq ""} {
            remove_buffers [get_full_name $clock_cell]
            puts "eco: no cell on the capture clock lengthens the shorter end"
        } else {
            replace_cell $clock_cell [get_lib_cells */$clock_best]
            puts "eco: $clock_best on the capture flop's clock pin"
        }
    }

    # Size the leaf buffer that clocks the capture flop
    # The data cell and a clock cell each move the window by about 0.1 ns, which can be more than the
    # whole window has to spare. The leaf buffer moves it in steps of 0.01 to 0.06 ns, and it clocks only
    # the capture flop and the synchronizers beside it. Its size stays unless another lengthens the
    # shorter end.
    lassign [sync_slacks $capture] setup hold
    set clock_pin [get_pins -of_objects [get_cells -of_objects $capture] -filter "name == CLK"]
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set leaf_size [get_property $leaf ref_name]
    if {[string match clkbuf_* [get_full_name $leaf]] && [string match sg13g2_buf_* $leaf_size]} {
        set leaf_kept [[[ord::get_db_block] findInst [get_full_name $leaf]] isDoNotTouch]
        unset_dont_touch $leaf
        set leaf_best $leaf_size
        set leaf_score [window_score $setup $hold]
        foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
            if {$cell eq $leaf_size} {
                continue
            }
            replace_cell $leaf [get_lib_cells */$cell]
            lassign [sync_slacks $capture] trial_setup trial_hold
            puts [format "eco: capture leaf %s as %s, setup %.3f ns, hold %.3f ns" [get_full_name $leaf] $cell \
                $trial_setup $trial_hold]
            set score [window_score $trial_setup $trial_hold]
            if {$score > $leaf_score} {
                set leaf_best $cell
                set leaf_score $score
            }
        }
        replace_cell $leaf [get_lib_cells */$leaf_best]
        if {$leaf_kept} {
            set_dont_touch $leaf
        }
        puts "eco: capture leaf [get_full_name $leaf] is $leaf_best, was $leaf_size"
    } else {
        puts "eco: the capture flop's clock comes from [get_full_name $leaf], not a tree buffer, and keeps it"
    }
    route_changed $before $work
    extract_corner $work
    lassign [sync_slacks $capture] setup hold
    puts [format "eco: smp_sync window, setup %.3f ns, hold %.3f ns beyond the tolerance, routed" $setup $hold]
    puts [format "eco: smp_sync window ends, late %.3f ns, early %.3f ns, slow corner" \
        [expr {$setup + $::window_late}] [expr {$hold + $::window_early}]]
    write_db $::env(ECO_DB_FILE)

} elseif {$step eq "report"} {
    worst_slacks after
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
} else {
    error "eco.tcl: unknown step $step"
}
