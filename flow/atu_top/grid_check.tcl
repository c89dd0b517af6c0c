# Static IR drop of one supply net of the top, with each tile as a lumped load

read_db $::env(GRID_DB)
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] { read_liberty $lib }
set_thread_count $::env(THREADS)

# The database is past the clock tree, so the budgets and the clock power
# follow the propagated arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The kit gives M8 and M9 no resistance, and the solver stops without one.
# We give them the sheet resistance that sign-off uses (0.401 ohm a square
# at the 40 nm width of the technology LEF). The value is in the Liberty's
# unit (kohm), so it must come after read_liberty, or it is taken as ohms and
# M8 and M9 become almost ideal.
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $::env(GRID_M8_M9_RESISTANCE) -capacitance 0
}
set sheets {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend sheets "[$layer getName] [format %.4g [$layer getResistance]]" }
}
puts "resistances (ohm a square or a cut): [join $sheets {, }]"

# Loads
# Every load is scaled to the power at which the limit holds. A tile takes
# its own sign-off power at virus activity, which the solver spreads over the
# nodes of its supply pins.
set scale $::env(POWER_SCALE)
set tile_watts [expr {$::env(TILE_POWER_MW) * 1e-3 * $scale}]

# The top's cells have no workload yet. By default each takes the tile's
# power per area of logic, since the key lanes are the busiest cells of the
# unit. A vectorless estimate is the other choice, and a bound only: it puts
# 93 mW into the normalizer, which works only between jobs.
if {$::env(TOP_POWER) eq "vectorless"} {
    # The power virus inverts every key and value bit on each beat, one beat
    # a cycle on each stream.
    set_power_activity -input -activity $::env(INPUT_ACTIVITY)
    set_power_activity -input_ports [get_ports {s_axis_key_tdata* s_axis_value_tdata*}] -activity $::env(STREAM_ACTIVITY)
    set scene [sta::cmd_scene]
} elseif {$::env(TOP_POWER) eq "area"} {
    set watts_per_um2 [expr {$::env(TILE_POWER_MW) * 1e-3 / $::env(TILE_CELL_AREA_UM2)}]
} else {
    puts "Error: TOP_POWER is $::env(TOP_POWER), not area or vectorless"
    exit 1
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set top_watts 0.0
set tiles {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] eq $::env(TILE_MASTER)} {
        set_pdnsim_inst_power -inst $name -power $tile_watts
        lappend tiles $name
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
        set watts 0.0
    } elseif {$::env(TOP_POWER) eq "area"} {
        set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
        set watts [expr {$area * $watts_per_um2 * $scale}]
    } else {
        set watts [expr {[lindex [sta::instance_power [sta::find_instance $name] $scene] 3] * $scale}]
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set top_watts [expr {$top_watts + $watts}]
}
if {[llength $tiles] == 0} {
    puts "Error: no instance of $::env(TILE_MASTER) in $::env(GRID_DB)"
    exit 1
}
puts [format "loads: %d tiles at %.3f mW each, top cells %.3f mW by %s, all x%s" \
    [llength $tiles] [expr {$tile_watts * 1e3}] [expr {$top_watts * 1e3}] $::env(TOP_POWER) $scale]

# Bumps
# The points come from the sign-off configuration's generator. A source file
# feeds the net's top layer, where each point takes the nodes within a square
# as wide as the strap.
set net $::env(NET)
set volts [expr {$net eq $::env(POWER_NET) ? $::env(SUPPLY_VOLTS) : 0.0}]
set vsrc [open $::env(OUT_DIR)/$net.vsrc w]
set count 0
set section ""
set toml [open $::env(SOURCES)]
while {[gets $toml line] >= 0} {
    if {[regexp {^sources\.(\w+) = \[} $line -> section]} { continue }
    if {[regexp {^\]} $line]} { set section ""; continue }
    if {$section ne $net} { continue }
    if {![regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],?\s*$} $line -> layer x y] || $layer ne $::env(SOURCE_LAYER)} {
        puts "Error: $::env(SOURCES): not a point on $::env(SOURCE_LAYER): $line"
        exit 1
    }
    puts $vsrc "$x,$y,$::env(SOURCE_SIZE),$volts"
    incr count
}
close $toml
close $vsrc
if {$count == 0} {
    puts "Error: no sources.$net points in $::env(SOURCES)"
    exit 1
}
puts "sources: $count points of $net"

set_pdnsim_net_voltage -net $::env(POWER_NET) -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net $::env(GROUND_NET) -voltage 0
analyze_power_grid -net $net -vsrc $::env(OUT_DIR)/$net.vsrc \
    -voltage_file $::env(OUT_DIR)/$net.voltage.csv \
    -enable_em -em_outfile $::env(OUT_DIR)/$net.current.csv \
    -error_file $::env(OUT_DIR)/$net.errors.txt

# The network as a SPICE deck, to check the solver against another one
write_pg_spice -net $net -vsrc $::env(OUT_DIR)/$net.vsrc $::env(OUT_DIR)/$net.sp
