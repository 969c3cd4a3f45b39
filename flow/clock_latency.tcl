# Late latency of an edge at a pin, for each clock and corner, from the clock edge that launched it
proc clock_latencies {pin edge} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend found $clock $corner [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
    }
    $paths finish
    return $found
}
