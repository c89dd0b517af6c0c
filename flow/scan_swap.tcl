# Scan flops in place of plain ones. Each DFFHQN becomes the SDFH of the same
# drive and name, with its scan enable on scan_en. Chains are stitched after
# the first global placement, so SI stays open until then.

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set plain {}
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} continue
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {$excluded} {
        lappend kept [$inst getName]
    } else {
        lappend plain $inst
    }
}

# The scan flop has two pins more, which the database cannot swap in place,
# so each flop is made again under its own name on the same nets.
foreach inst $plain {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
}
global_connect
puts "scan: [llength $plain] flops made scan flops, [llength $kept] left plain: $kept"
