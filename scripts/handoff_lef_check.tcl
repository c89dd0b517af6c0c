# Shapes of one macro read from its abstract alone, into an empty database

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set db [ord::get_db]
set master [$db findMaster $::env(MACRO)]
if {$master eq "NULL"} {
    puts "FAIL no macro $::env(MACRO) in $::env(LEF)"
    exit 1
}
set micron [expr {double([[$db getTech] getDbUnitsPerMicron])}]

proc box_text {box micron} {
    format "%.4f\t%.4f\t%.4f\t%.4f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}

set out [open $::env(OUT) w]
puts $out "size\t[$master getName]\t[$master getType]\t[expr {[$master getWidth] / $micron}]\t[expr {[$master getHeight] / $micron}]"

foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
            puts $out "pin\t[$term getName]\t[$term getIoType]\t[$term getSigType]\t$layer_name\t[box_text $box $micron]"
        }
    }
}

foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    puts $out "obstruction\t$layer_name\t[box_text $box $micron]"
}
close $out
