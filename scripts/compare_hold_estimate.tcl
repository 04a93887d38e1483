set start $::env(CHECK_DB)
source flow/csm/setup.tcl

# Hold slack at FF of every endpoint within LIMIT_PS of a miss, on the flow's
# placement estimate and on an extracted SPEF (sign-off's), and the spread
# between the two. The estimate's optimism over the extraction is what a
# hold margin on the estimate must cover.
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 40.0}]
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
    error "no extracted SPEF to compare with (SPEF)"
}

proc hold_slacks {limit} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit] {
        dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $slacks
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $sdc
set estimated [hold_slacks [expr {$limit + 200.0}]]

foreach scene {slow fast} {
    read_spef -corner $scene $::env(SPEF)
}
read_sdc $sdc
set extracted [hold_slacks $limit]
if {[dict size $extracted] == 0} {
    error "no endpoint within $limit ps of a hold miss on the extraction"
}

set differences {}
set missing 0
dict for {endpoint slack} $extracted {
    if {![dict exists $estimated $endpoint]} {
        incr missing
        continue
    }
    lappend differences [list [expr {[dict get $estimated $endpoint] - $slack}] $endpoint]
}
set differences [lsort -real -index 0 $differences]
set count [llength $differences]
proc at {sorted fraction} {
    return [lindex [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]] 0]
}

set report [open $::env(REPORT) w]
puts $report "database [file tail $start]"
puts $report "extraction [file tail $::env(SPEF)]"
puts $report "endpoints_within_ps $limit $count"
puts $report "endpoints_not_near_a_miss_on_the_estimate $missing"
foreach {label fraction} {median 0.5 p90 0.9 p99 0.99 max 1.0} {
    puts $report [format "estimate_minus_extracted_%s_ps %.1f" $label [at $differences $fraction]]
}
puts $report [format "estimate_minus_extracted_min_ps %.1f" [lindex [lindex $differences 0] 0]]
foreach row [lrange [lreverse $differences] 0 9] {
    puts $report [format "optimistic %.1f %s" {*}$row]
}
close $report
