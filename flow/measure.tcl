# Measurements behind the flow's margins, on one database: for every scan register, its clock leaf, the clock
# arrival at its clock pin (early, so the fast corner's) and the hold slack at its SCD and D pins with the scan
# enable free; optionally the routed length and pin span of each signal net, and the pins that each chain of hold
# buffers feeds. The parasitics are the placement estimate, or the SPEF files given for both corners.
set from_db $::env(MEASURE_DB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(MEASURE_SPEF_SLOW)]} {
    read_spef -corner slow $::env(MEASURE_SPEF_SLOW)
    read_spef -corner fast $::env(MEASURE_SPEF_FAST)
} else {
    estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_en]

set out [open $::env(MEASURE_OUT) w]
puts $out "register leaf clock_arrival scd_hold d_hold scd_behind_hold_buffer"
set registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set name [$inst getName]
    set values {}
    foreach {pin property} {CLK arrival_min_rise SCD slack_min D slack_min} {
        set value [get_property [get_pins $name/$pin] $property]
        if {$value eq "" || ![string is double $value]} {
            error "measure: no $property at $name/$pin"
        }
        lappend values $value
    }
    set behind 0
    foreach iterm [[[$inst findITerm SCD] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
            set behind 1
        }
    }
    puts $out "[plain_name $inst] [[[$inst findITerm CLK] getNet] getName] [join $values { }] $behind"
    incr registers
}
close $out
if {!$registers} {
    error "measure: no scan register in $from_db"
}
puts "measure: $registers registers"

if {[info exists ::env(MEASURE_NETS)]} {
    set out [open $::env(MEASURE_NETS) w]
    puts $out "net routed_um span_um"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        puts $out [format "%s %.3f %.3f" [string map {\\ {}} [$net getName]] [um [[$net getWire] getLength]] [um $span]]
    }
    close $out
}

# Each chain of hold buffers from its head, whose input a cell other than a hold buffer drives: the pins that it
# feeds at its end, and the driver.
if {[info exists ::env(MEASURE_HOLD_CHAINS)]} {
    set out [open $::env(MEASURE_HOLD_CHAINS) w]
    puts $out "head driver pins_fed"
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && [string match hold* [[$driver getInst] getName]]} continue
        set source [expr {$driver eq "" ? "port" : [[$driver getMTerm] getName]}]
        set pins {}
        set todo [list $inst]
        while {[llength $todo]} {
            set todo [lassign $todo current]
            set net [[$current findITerm X] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match hold* [[$iterm getInst] getName]]} {
                    lappend todo [$iterm getInst]
                } else {
                    lappend pins [[$iterm getMTerm] getName]
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend pins port
            }
        }
        puts $out "[$inst getName] $source [join [lsort -unique $pins] ,]"
    }
    close $out
}
