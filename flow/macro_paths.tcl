set mode $::env(MACRO_PATHS_MODE)
set corner $::env(MACRO_PATHS_CORNER)

read_db $::env(MACRO_PATHS_DB)
read_liberty $::env(MACRO_PATHS_LIBERTY)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}

# The parasitics come before the constraints, as in sign-off, since the constraints pick the register of mean
# clock arrival that the port delays count from.
read_spef $::env(MACRO_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_PATHS_SDC)
set_propagated_clock [all_clocks]

set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {![llength $macros]} {
    error "macro_paths: no SRAM macro in $::env(MACRO_PATHS_DB)"
}

# Worst slack, failing endpoints and the worst path's ends of one class of paths. Failing endpoints are counted
# once, whichever clock captures them.
proc class_line {check class args} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set failing [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 {*}$args] {
        if {[get_property $path slack] < 0} {
            dict set failing [get_full_name [get_property $path endpoint]] 1
        }
    }
    if {$worst eq ""} {
        return "$check $class none 0 - -"
    }
    format "%s %s %.3f %d %s %s" $check $class [get_property $worst slack] [dict size $failing] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

set out [open $::env(MACRO_PATHS_OUT) w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "macros [llength $macros]"

# every path, for the sum of the classes
puts $out [class_line setup all]
puts $out [class_line hold all]

# paths from a macro, wherever they end
puts $out [class_line setup from_macro -from $macros]
puts $out [class_line hold from_macro -from $macros]

# Each class is set aside by a false path before the next is timed, so a path from one macro to another counts
# once, as from a macro.
set_false_path -from $macros
puts $out [class_line setup to_macro -to $macros]
puts $out [class_line hold to_macro -to $macros]
set_false_path -to $macros
puts $out [class_line setup other]
puts $out [class_line hold other]

puts $out "done"
close $out
puts "macro_paths: $mode $corner written to $::env(MACRO_PATHS_OUT)"
