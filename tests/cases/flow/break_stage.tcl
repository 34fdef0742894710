# Loads a partition stage, spoils it in one way, then runs the check that must catch it

source [file join [file dirname [info script]] .. .. .. flow lib flow.tcl]

set fault [flow_env BREAK]
set stage [flow_env BREAK_STAGE]
load_stage $stage
set block [ord::get_db_block]

switch -- $fault {
    unconstrained {
        check_stage_constraints broken_$fault
    }
    unmatched {
        puts "constraints read, the log check decides"
    }
    macro_overlap {
        set bank [$block findInst u_bank0.u_macro]
        set other [[$block findInst u_bank1.u_macro] getBBox]
        $bank setPlacementStatus PLACED
        $bank setLocation [expr {[$other xMin] - 100000}] [$other yMin]
        $bank setPlacementStatus FIRM
        check_macros
    }
    macro_outside {
        set bank [$block findInst u_bank2.u_macro]
        $bank setPlacementStatus PLACED
        $bank setLocation -20000 [lindex [$bank getLocation] 1]
        $bank setPlacementStatus FIRM
        check_macros
    }
    open_supply {
        clear_global_connect
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
        check_supplies 1
    }
    bank_orientation {
        set bank [$block findInst u_bank2.u_macro]
        $bank setPlacementStatus PLACED
        $bank setOrient R0
        $bank setPlacementStatus FIRM
    }
    pin_side {
        set pin [lindex [[$block findBTerm bc_valid] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        set top [[$block getDieArea] yMax]
        odb::dbBox_create $pin $layer 800000 [expr {$top - 1000}] 800240 $top
    }
    chain_break {
        foreach inst [$block getInsts] {
            if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
                set scan_data [$inst findITerm SCD]
                set net [$scan_data getNet]
                $scan_data disconnect
                $scan_data connect [[$inst findITerm Q] getNet]
                break
            }
        }
    }
    default {
        error "break_stage: unknown fault $fault"
    }
}

if {$fault in {bank_orientation pin_side chain_break}} {
    set output [file join [flow_env BREAK_BUILD] broken_$fault.odb]
    file mkdir [file dirname $output]
    write_db $output
    puts "break_stage: wrote $output"
}
