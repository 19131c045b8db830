# Corner parasitics of a routed level

# Extract the routed wires and write one SPEF for each corner
# The platform's RC settings leave the vias at a tenth of the kit's resistance, so the cut layers take
# the tech LEF's values again first. The slow and fast corners take the maximum and minimum capacitance,
# 12% above and below nominal, as the sign-off's corners do.
proc write_corner_spefs {folder corners} {
    set lef [open $::env(TECH_LEF)]
    set layer ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set db_layer [[ord::get_db_tech] findLayer $layer]
            if {$db_layer ne "NULL" && [$db_layer getType] eq "CUT"} {
                $db_layer setResistance $ohms
            }
        }
    }
    close $lef

    file mkdir $folder
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $folder/nominal.spef

    # Scale the capacitance unit for each corner
    set units 0
    foreach corner $corners {
        set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
        set in [open $folder/nominal.spef]
        set out [open $folder/$corner.spef w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF$} $line]} {
                set line "*C_UNIT $scale PF"
                incr units
            }
            puts $out $line
        }
        close $in
        close $out
    }
    if {$units != [llength $corners]} {
        error "extract.tcl: the SPEF's capacitance unit is not 1 PF"
    }
    file delete $folder/nominal.spef
}
