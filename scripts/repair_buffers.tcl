# Repair buffers of a level, each with the pins at both ends of its chain

read_db $::env(DB)
set block [ord::get_db_block]

proc repair_kind {inst} {
    if {[regexp {^(hold|rebuffer|load_slew|max_length|split|wire|input|output)[0-9]} [$inst getName] -> kind]} {
        return $kind
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Pins that a chain of repair buffers reaches, past every buffer in it
proc chain_loads {inst} {
    set loads {}
    set todo [list $inst]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set other [$load getInst]
                if {[repair_kind $other] ne ""} {
                    lappend todo $other
                } else {
                    lappend loads [list "[$other getName]/[[$load getMTerm] getName]" {*}[location $other]]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend loads [list "port:[$bterm getName]" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
            }
        }
    }
    return $loads
}

# The pin that drives a chain of repair buffers
proc chain_driver {inst} {
    set current $inst
    while 1 {
        set input NULL
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq "NULL"} { return [list undriven 0 0] }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            return [list "port:[$bterm getName]" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { return [list undriven 0 0] }
        set current [$driver getInst]
        if {[repair_kind $current] eq ""} {
            return [list "[$current getName]/[[$driver getMTerm] getName]" {*}[location $current]]
        }
    }
}

set out [open $::env(OUTPUT) w]
puts $out [join {kind instance master x y driver driver_x driver_y loads span_um first_load} \t]
foreach inst [$block getInsts] {
    set kind [repair_kind $inst]
    if {$kind eq ""} continue
    lassign [chain_driver $inst] driver driver_x driver_y
    set loads [chain_loads $inst]
    set span 0.0
    foreach load $loads {
        lassign $load name x y
        set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    puts $out [join [list $kind [$inst getName] [[$inst getMaster] getName] {*}[location $inst] \
        $driver $driver_x $driver_y [join [lsort -unique [lmap load $loads { lindex $load 0 }]] " "] \
        [format %.1f $span] [lindex $loads 0 0]] \t]
}
close $out
