# wire and via estimates of the platform
source $platform/setRC.tcl

# These also write a via resistance of a tenth of the kit's into the
# technology (set_layer_rc -via), where the databases keep it and the tree
# builder, the estimates and extraction all read it. A clock net then read
# 237 ohm in the flow against 822 at sign-off. The cut resistances of the
# technology LEF are put back.
proc lef_cut_resistances {lef} {
    set in [open $lef]
    set resistances {}
    set layer ""
    set cut 0
    foreach line [split [read $in] \n] {
        set line [string trim $line]
        if {[string match #* $line]} continue
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        }
        if {[regexp {^TYPE\s+CUT\M} $line]} {
            set cut 1
        }
        if {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
            dict set resistances $layer $value
        }
    }
    close $in
    if {[dict size $resistances] == 0} {
        error "lef_cut_resistances: no cut layer resistance in $lef"
    }
    return $resistances
}

dict for {layer ohms} [lef_cut_resistances $platform/lef/sg13g2_tech.lef] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
