# The netlist of a stage for the equivalence check, compared in functional mode.
# The RTL drives the scan outputs as constants and ties each tile's scan
# inputs low, so the copy drops the former and ties the latter; the chains
# themselves are checked by the scan shift simulation.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

set macro_scan_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} { lappend macro_scan_inputs $iterm }
    }
}
if {[llength $macro_scan_inputs] > 0} {
    set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
    set tie [odb::dbInst_create $block $tie_master equiv_scan_tie]
    set zero [odb::dbNet_create $block equiv_scan_zero]
    [$tie findITerm L] connect $zero
    foreach iterm $macro_scan_inputs {
        $iterm disconnect
        $iterm connect $zero
    }
}
write_verilog $::env(EQUIV_NETLIST)
