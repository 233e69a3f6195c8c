set tolerance 0.01
set report [open $::env(LIBRARY_REPORT) w]
set failed 0

proc verdict {held} {
    if {!$held} {
        set ::failed 1
        return MISS
    }
    return held
}

proc first_difference {found wanted} {
    foreach name [lsort -unique [concat [dict keys $found] [dict keys $wanted]]] {
        set have [expr {[dict exists $found $name] ? [dict get $found $name] : "none"}]
        set want [expr {[dict exists $wanted $name] ? [dict get $wanted $name] : "none"}]
        if {$have ne $want} {
            return "first difference: $name is $have where the other has $want"
        }
    }
    return ""
}

proc compare_pins {title found wanted} {
    set held [expr {[dict size $found] == [dict size $wanted] && [first_difference $found $wanted] eq ""}]
    puts $::report "$title: [dict size $found] pins against [dict size $wanted], the same names and directions: [verdict $held]"
    if {!$held} {
        puts $::report "  [first_difference $found $wanted]"
    }
}

proc library_names {} {
    lmap library [get_libs -quiet *] {get_name $library}
}

# every level's abstract and both corners' models, each file the only source of its cells
read_lef $::env(TECH_LEF)
define_corners slow fast
set db [ord::get_db]
set levels {}
foreach {level aspect lef slow fast} $::env(LIBRARY_VIEWS) {
    lappend levels $level
    dict set aspects $level $aspect
    puts $report [format "%-14s abstract %s" $level $lef]
    set before [$db getLibs]
    read_lef -library $lef
    set masters {}
    foreach lib [$db getLibs] {
        if {$lib ni $before} {
            lappend masters {*}[$lib getMasters]
        }
    }
    dict set abstracts $level $masters
    foreach corner {slow fast} path [list $slow $fast] {
        puts $report [format "%-14s %-8s %s" $level $corner $path]
        set before [library_names]
        read_liberty -corner $corner $path
        dict set models $level $corner [lmap name [library_names] {
            if {$name in $before} continue
            set name
        }]
    }
}
puts $report ""

# each level alone: its macro, outline and aspect, and its models against the abstract
set names {}
set pin_sets {}
foreach level $levels {
    set masters [dict get $abstracts $level]
    set macros [lmap master $masters {$master getName}]
    lappend names {*}$macros
    puts $report "$level abstract: macros [join $macros {, }], expected $level: [verdict [expr {$macros eq [list $level]}]]"
    set master ""
    foreach candidate $masters {
        if {[$candidate getName] eq $level} {
            set master $candidate
        }
    }
    if {$master eq ""} {
        puts $report "$level abstract: no macro $level to measure: [verdict 0]"
    } else {
        set dbu [[$db getTech] getDbUnitsPerMicron]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set ratio [expr {$width / $height}]
        set nominal [dict get $aspects $level]
        set held [expr {abs($ratio / $nominal - 1.0) <= $tolerance}]
        puts $report [format "%s abstract: %.3f x %.3f um, aspect %.3f within %.0f%% of %s: %s" \
            $level $width $height $ratio [expr {100 * $tolerance}] $nominal [verdict $held]]

        set pins {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set supplies [$mterm getName] [string tolower [$mterm getSigType]]
            } else {
                dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
            }
        }
        dict set pin_sets $level abstract [dict merge $pins $supplies]
        puts $report "$level abstract: [dict size $pins] signal pins, supplies [join [dict keys $supplies] {, }]"
    }

    foreach corner {slow fast} {
        set libraries [dict get $models $level $corner]
        set cells [concat {*}[lmap library $libraries {lmap cell [get_lib_cells -quiet $library/*] {get_name $cell}}]]
        lappend names {*}$cells
        set held [expr {$libraries eq [list ${level}_$corner] && $cells eq [list $level]}]
        puts $report "$level $corner model: library [join $libraries {, }], cells [join $cells {, }],\
            expected ${level}_$corner and $level: [verdict $held]"
        if {!$held} {
            continue
        }
        set model_pins {}
        foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
            dict set model_pins [get_name $pin] [get_property $pin direction]
        }
        dict set pin_sets $level $corner $model_pins
        if {$master eq ""} {
            continue
        }
        set area [get_property [get_lib_cells ${level}_$corner/$level] area]
        puts $report [format "%s %s model: area %.3f um2, the abstract's size %.3f um2: %s" $level $corner \
            $area [expr {$width * $height}] [verdict [expr {abs($area - $width * $height) < 0.01}]]]
        compare_pins "$level $corner model against its abstract" $model_pins $pins
    }
}

# the levels side by side, against the first
set first [lindex $levels 0]
foreach level [lrange $levels 1 end] {
    foreach view {abstract slow fast} {
        set title "$level $view against $first"
        if {[dict exists $pin_sets $level $view] && [dict exists $pin_sets $first $view]} {
            compare_pins $title [dict get $pin_sets $level $view] [dict get $pin_sets $first $view]
        } else {
            puts $report "$title: no pins to compare: [verdict 0]"
        }
    }
}

# each cell once in the abstracts and once per corner in the models
set counts {}
foreach name $names {
    dict incr counts $name
}
set held [expr {[lsort [dict keys $counts]] eq [lsort $levels]}]
dict for {name count} $counts {
    set held [expr {$held && $count == 3}]
}
puts $report "cells [join [lmap {name count} $counts {string cat "$name ($count)"}] {, }],\
    each level's in one abstract and one model per corner: [verdict $held]"

puts $report [expr {$failed ? "view library check: FAIL" : "view library check: PASS"}]
close $report
exit $failed
