# Every flip-flop becomes its scan twin of the same drive, with SCE on scan_en. SCD holds the flop's own output
# until the chains are stitched after global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+)_(\d+)$} $name -> prefix enable kind drive]} continue
    set twin_name "${prefix}s${enable}${kind}_$drive"
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "[$inst getName]: $name has no scan twin $twin_name"
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$inst findITerm Q_N]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "[$inst getName] drives nothing"
    }
    set hold [$output getNet]

    # the twin has more pins, so the instance is made anew under its own name
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $hold
    incr swapped
}
puts "scan: $swapped flip-flops swapped"
