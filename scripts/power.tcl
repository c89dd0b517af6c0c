# Power of each cell of a level at the activity of a SAIF scope, in the
# columns of sign-off's table, with the activity of every register output

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Activity
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation

# Instances, the activity of their outputs, and their pins by the source
# of their activity
set table [open $::env(TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set outputs [open $::env(OUTPUTS) w]
puts $outputs "instance\tpin\tdensity\tduty"
set origins {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set activity [get_property $pin activity]
        dict incr origins [lindex $activity 2]
        if {[get_property $pin direction] eq "output"} {
            puts $outputs [join [list $name [get_property $pin lib_pin_name] {*}[lrange $activity 0 1]] \t]
        }
    }
}
close $table
close $outputs
dict for {origin count} $origins { puts "POWER pins $origin $count" }
report_power -digits 6
