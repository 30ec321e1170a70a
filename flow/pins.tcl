# Pin group patterns

# Match a port name to a pin group pattern: a glob, or name[high:low] for
# those bits of a bus
proc pin_pattern_match {pattern name} {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
        return [expr {[regexp {^(.*)\[(\d+)\]$} $name -> name_bus bit] &&
            $name_bus eq $bus && $bit >= $low && $bit <= $high}]
    }
    return [string match $pattern $name]
}
