# Static IR drop of one tile instance, from that instance's own activity

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(TILE_DB)
set_thread_count $::env(THREADS)
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)

# Activity of this instance in the top-level run
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

# The summary above counts ports and unconnected pins too. These counts are
# of cell pins on signal nets, by the source of their activity.
set block [ord::get_db_block]
set origins {}
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
dict for {origin count} $origins { puts "IR_TILE pins $origin $count" }

# Loads at the power of the limit
set scale $::env(POWER_SCALE)
set scene [sta::cmd_scene]
set total 0.0
set scaled 0.0
set cells 0
foreach inst [$block getInsts] {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq "" || [$cell liberty_cell] eq "NULL"} continue
    set watts [lindex [sta::instance_power $cell $scene] 3]
    set total [expr {$total + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $scale}]
    set scaled [expr {$scaled + $watts * $scale}]
    incr cells
}
puts [format "IR_TILE power_mw %.4f scaled_mw %.4f cells %d scale %s" [expr {$total * 1e3}] [expr {$scaled * 1e3}] $cells $scale]

# Names with brackets must still find their cell, or its load is lost.
set expected 0
foreach cell [get_cells *] {
    if {[$cell liberty_cell] ne "NULL"} { incr expected }
}
if {$cells != $expected} {
    puts "Error: loads set on $cells of $expected cells"
    exit 1
}
report_power

# Wire and via resistances from the technology LEF
set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    if {[$layer getType] eq "CUT"} {
        set below [$layer getLowerLayer]
        set above [$layer getUpperLayer]
        if {[catch {list [$below getRoutingLevel] [$above getRoutingLevel]} levels]} continue
        if {[lindex $levels 0] < 1 || [lindex $levels 1] > $::env(TOP_ROUTING_LEVEL)} continue
    } elseif {[$layer getRoutingLevel] > $::env(TOP_ROUTING_LEVEL)} continue
    puts [format "IR_TILE resistance %s %.4g" [$layer getName] [$layer getResistance]]
    if {[$layer getResistance] <= 0} { lappend missing [$layer getName] }
}
if {$missing ne ""} {
    puts "Error: no resistance on [join $missing {, }]"
    exit 1
}

# The rail is fed at the tile's own M6 pins, where the top's M7 straps land.
set_pdnsim_net_voltage -net $::env(POWER_NET) -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net $::env(GROUND_NET) -voltage 0
set shapes 0
foreach port [[$block findNet $::env(NET)] getBTerms] {
    foreach pin [$port getBPins] { incr shapes [llength [$pin getBoxes]] }
}
puts "IR_TILE net $::env(NET) pin shapes $shapes"
if {$shapes == 0} {
    puts "Error: net $::env(NET) has no port to feed it"
    exit 1
}
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT_DIR)/$::env(NET).voltage.csv
