# Early and late clock arrivals, and spreads with common clock path pessimism removed

# Corner, clock, clock edge and whether the clock propagates, from a path's tag
proc path_tag {path} {
    set tag [$path tag]
    if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) } $tag -> corner clock mark]} {
        error "unparsed path tag '$tag'"
    }
    return [list $corner $clock [expr {$mark eq "^" ? "rise" : "fall"}] [string match "* (clock prop) *" $tag]]
}

# Latest or earliest arrival in ns of a clock at a pin and corner, from its edge, with the path, or ""
# if there is none. Options: network (1 for the clock's own network, 0 for data paths), edges (the
# pin's transitions), sources (the clock's edges) and through (a pin that the path must pass).
proc extreme_path {pin clock corner min_max {options {}}} {
    set options [dict merge {network 1 edges {rise fall} sources {rise fall} through ""} $options]
    set through [dict get $options through]
    set best ""
    foreach edge [dict get $options edges] {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $min_max]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [path_tag $path] at name source network
            if {$at ne $corner || $name ne $clock || $network != [dict get $options network]} continue
            if {$source ni [dict get $options sources]} continue
            if {$through ne "" && $through ni [$path pins]} continue
            set value [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
            if {$best eq "" || ($min_max eq "max" ? $value > $best : $value < $best)} {
                set best $value
                set best_path $path
            }
        }
        $paths finish
    }
    if {$best eq ""} { return "" }
    return [list [expr {$best * 1e9}] $best_path]
}

# Pessimism of a clock network pin in ns: its late less its early arrival. Where both clock edges
# reach the pin, the smaller figure is taken, so that no more is removed than either edge gives.
proc pin_pessimism {pin clock corner} {
    global pessimism_cache
    set key "$pin $clock $corner"
    if {[info exists pessimism_cache($key)]} { return $pessimism_cache($key) }
    set pessimism ""
    foreach source {rise fall} {
        set late [extreme_path $pin $clock $corner max [list sources $source]]
        set early [extreme_path $pin $clock $corner min [list sources $source]]
        if {$late eq "" && $early eq ""} continue
        if {$late eq "" || $early eq ""} {
            error "$clock $source edge at [get_full_name $pin], $corner: a [expr {$late eq "" ? "early" : "late"}] arrival alone"
        }
        set value [expr {[lindex $late 0] - [lindex $early 0]}]
        if {$pessimism eq "" || $value < $pessimism} { set pessimism $value }
    }
    if {$pessimism eq ""} { error "no arrival of $clock at [get_full_name $pin], $corner" }
    set pessimism_cache($key) $pessimism
    return $pessimism
}

# A path's pins from the clock source on, and the last pin that two such lists share
proc root_first {path} {
    return [lreverse [$path pins]]
}
proc last_shared {first second} {
    set shared ""
    foreach a $first b $second {
        if {$a ne $b} break
        set shared $a
    }
    return $shared
}

# Late and early latency in ns of the rising edge at a clock sink, and its clock path from the source
proc sink_latencies {pin clock corner} {
    set late [extreme_path $pin $clock $corner max {edges rise}]
    set early [extreme_path $pin $clock $corner min {edges rise}]
    if {$late eq "" || $early eq ""} {
        error "no [expr {$late eq "" ? "late" : "early"}] latency of $clock at [get_full_name $pin], $corner"
    }
    set pins [root_first [lindex $late 1]]
    if {$pins ne [root_first [lindex $early 1]]} {
        error "early and late paths of $clock to [get_full_name $pin] differ, $corner"
    }
    return [list [lindex $late 0] [lindex $early 0] $pins]
}

# Worst late less early latency over every pair of sinks, less the pessimism at the last pin that
# the pair's clock paths share. sinks maps each sink to {late early pins}. Each branch point combines
# the latest late and the earliest early sink of its branches, so that every pin is visited once.
# Returns {skew late_sink early_sink shared_pin}, or {0 "" "" ""} for a single sink.
proc tree_skew {sinks clock corner} {
    set parent {}
    set depth {}
    dict for {sink entry} $sinks {
        set pins [lindex $entry 2]
        if {[lindex $pins end] ne $sink} { error "clock path of $clock at [get_full_name $sink] does not end there" }
        for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
            set pin [lindex $pins $index]
            if {[dict exists $depth $pin]} break
            dict set depth $pin $index
            if {$index > 0} { dict set parent $pin [lindex $pins [expr {$index - 1}]] }
        }
    }

    # Branches reaching each pin, deepest pins first: {late late_sink early early_sink} per branch
    set branches {}
    dict for {sink entry} $sinks {
        dict lappend branches $sink [list [lindex $entry 0] $sink [lindex $entry 1] $sink]
    }
    set order {}
    dict for {pin index} $depth { lappend order [list $pin $index] }
    set worst [list 0 "" "" ""]
    set found 0
    foreach item [lsort -integer -decreasing -index 1 $order] {
        set pin [lindex $item 0]
        if {![dict exists $branches $pin]} { error "clock pin [get_full_name $pin] reaches no sink" }
        set list [dict get $branches $pin]
        set late_order [lsort -indices -real -decreasing -index 0 $list]
        set early_order [lsort -indices -real -increasing -index 2 $list]
        lassign [lindex $list [lindex $late_order 0]] latest latest_sink
        lassign [lindex $list [lindex $early_order 0]] - - earliest earliest_sink

        # Latest late and earliest early from two different branches
        if {[llength $list] > 1} {
            set late_index [lindex $late_order 0]
            set early_index [lindex $early_order 0]
            if {$late_index == $early_index} {
                set late_second [lindex $late_order 1]
                set early_second [lindex $early_order 1]
                if {[lindex $list $late_index 0] - [lindex $list $early_second 2] >=
                        [lindex $list $late_second 0] - [lindex $list $early_index 2]} {
                    set early_index $early_second
                } else {
                    set late_index $late_second
                }
            }
            lassign [lindex $list $late_index] late late_sink
            lassign [lindex $list $early_index] - - early early_sink
            set skew [expr {$late - $early - [pin_pessimism $pin $clock $corner]}]
            if {!$found || $skew > [lindex $worst 0]} {
                set worst [list $skew $late_sink $early_sink $pin]
                set found 1
            }
        }
        if {[dict exists $parent $pin]} {
            dict lappend branches [dict get $parent $pin] [list $latest $latest_sink $earliest $earliest_sink]
        }
    }
    return $worst
}
