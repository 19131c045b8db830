# Clock tap balance

# Collect the register clock pins behind a net, through the tree's buffers and the gates
proc tap_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$master eq "sg13g2_slgcp_1"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Mean register latency behind each tap
# A slice's registers are counted at their mean latency behind its clock pin, from the slice's view.
proc tap_latencies {slice_latency} {
    set latencies [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_tap_* [$inst getName]]} {
            continue
        }
        set times {}
        foreach iterm [tap_sinks [[$inst findITerm X] getNet]] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set time [get_property $pin arrival_max_rise]
            if {$time eq "" || $time eq "INF"} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set time [expr {$time + $slice_latency}]
            }
            lappend times $time
        }
        if {[llength $times] > 0} {
            dict set latencies [$inst getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $latencies
}

# Pad the taps that lead a target
# Buffers go in front of each tap that leads by more than the bound, somewhat fewer than its lead asks
# for, since a pad adds about 0.115 ns at the slow corner and an overshoot can't be taken back. Returns
# the number of taps padded.
proc pad_taps {latencies target bound} {
    set padded 0
    dict for {name time} $latencies {
        if {$target - $time <= $bound} {
            continue
        }
        set count [expr {max(1, round(0.85 * ($target - $time) / 0.115))}]
        set tap [[ord::get_db_block] findInst $name]
        lassign [$tap getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        unset_dont_touch [get_cells $name]
        for {set index 0} {$index < $count} {incr index} {
            set pad [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_pad -net_name clock_pad]
            set_dont_touch $pad
        }
        set_dont_touch [get_cells $name]
        incr padded
    }
    return $padded
}

# Pads in front of a tap, nearest the tap first
proc tap_pads {name} {
    set pads {}
    set inst [[ord::get_db_block] findInst $name]
    while {1} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_pad* [[$driver getInst] getName]]} {
            break
        }
        set inst [$driver getInst]
        lappend pads [$inst getName]
    }
    return $pads
}

# Take pads out of the taps that trail a target
# Returns the number of taps changed. The list given to remove_buffers is never empty, because an empty
# one would strip every buffer of the design.
proc unpad_taps {latencies target bound} {
    set changed 0
    dict for {name time} $latencies {
        if {$time - $target <= $bound} {
            continue
        }
        set pads [tap_pads $name]
        set count [expr {min([llength $pads], round(0.85 * ($time - $target) / 0.115))}]
        if {$count == 0} {
            continue
        }
        unpad_tap $name $count
        incr changed
    }
    return $changed
}

# Take the nearest pads out of one tap
proc unpad_tap {name count} {
    set pads [tap_pads $name]

    # Free the tap, its pads and the trunk's last repeater, which the removal reconnects
    set names [lrange $pads 0 $count-1]
    set driver [[[[[ord::get_db_block] findInst [lindex $pads end]] findITerm A] getNet] getFirstOutput]
    set kept [concat $name [lrange $pads $count end] [list [[$driver getInst] getName]]]
    unset_dont_touch [get_cells [concat $names $kept]]
    remove_buffers {*}$names
    set_dont_touch [get_cells $kept]
}

# Latest latency that each tap can reach down to, its pads taken out
proc tap_floor {latencies} {
    set floor 0.0
    dict for {name time} $latencies {
        set floor [expr {max($floor, $time - 0.115 * [llength [tap_pads $name]])}]
    }
    return $floor
}
