set previous_stage floorplan
source flow/g130/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# scan enable from its pad
set enable_pad [$block findInst [get_full_name [get_cells u_pad_scan_en/u_io]]]
set scan_enable [[$enable_pad findITerm p2c] getNet]

# swap every plain flop outside the tap and the boundary register
# scan data holds each flop's own output until the chains are stitched, so no
# placeholder net pulls on the placement
set scan_master [$db findMaster $scan_flop]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dfrbp* [$master getName]] || [excluded [plain_name $inst]]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set output [$scan findITerm Q_N]
    }
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}_scan_hold]
    }
    [$scan findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "scan swap: $swapped flops now $scan_flop"

write_db $results/scan_swap.odb
