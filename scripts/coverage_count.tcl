set data_file $::env(COVERAGE_FILE)
set minimum $::env(COVERAGE_MIN)
set partition $::env(PARTITION)
set misses 0

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

proc stop {message} {
    puts "MISS $message"
    exit 1
}

# READ THE POINTS
# A point's key holds fields of a name and a value, each field led by byte 1 and the name
# ended by byte 2.
if {![file exists $data_file]} {
    stop "no coverage data $data_file"
}
set channel [open $data_file]
fconfigure $channel -encoding iso8859-1
set header [gets $channel]
if {$header ne "# SystemC::Coverage-3"} {
    stop "$data_file is not Verilator coverage data: $header"
}

set design_points {}
set line_number 1
while {[gets $channel text] >= 0} {
    incr line_number
    if {![regexp {^C '(.*)' ([0-9]+)$} $text -> key count]} {
        stop "$data_file line $line_number not read: $text"
    }
    set fields [dict create]
    foreach field [lrange [split $key \x01] 1 end] {
        set pair [split $field \x02]
        if {[llength $pair] != 2} {
            stop "$data_file line $line_number has a field without a value: $text"
        }
        dict set fields {*}$pair
    }
    foreach name {f l n t page o h} {
        if {![dict exists $fields $name]} {
            stop "$data_file line $line_number has no field $name: $text"
        }
    }
    if {[string match rtl/* [dict get $fields f]]} {
        lappend design_points [dict replace $fields count $count]
    }
}
close $channel

if {[llength $design_points] == 0} {
    stop "no points of rtl/ in $data_file"
}

# LEVELS
# Points inside an instance of the partition belong to it, all others to the top.
set partition_scopes {}
foreach point $design_points {
    if {[dict get $point page] eq "v_line/$partition"} {
        lappend partition_scopes [dict get $point h]
    }
}
set partition_scopes [lsort -unique $partition_scopes]
if {[llength $partition_scopes] == 0} {
    stop "no points of $partition in $data_file"
}

proc level_of {scope} {
    global partition partition_scopes
    foreach prefix $partition_scopes {
        if {$scope eq $prefix || [string first $prefix. $scope] == 0} {
            return $partition
        }
    }
    return sat_top
}

proc line_set {text} {
    set lines {}
    foreach part [split $text ,] {
        if {[regexp {^([0-9]+)-([0-9]+)$} $part -> first last]} {
            for {set line $first} {$line <= $last} {incr line} {
                lappend lines $line
            }
        } elseif {[regexp {^[0-9]+$} $part]} {
            lappend lines $part
        } else {
            stop "line set not read: $text"
        }
    }
    return $lines
}

# LINES AND BRANCHES
# A module's instances count as one, so a line or an arm is reached when any instance reaches
# it. A line counts as reached when any point whose statements include it was reached. Each arm
# of an if or ?: is a branch, and so is each case item.
set lines [dict create]
set branches [dict create]
foreach point $design_points {
    set level [level_of [dict get $point h]]
    set file [dict get $point f]
    set type [dict get $point t]
    set comment [dict get $point o]
    set count [dict get $point count]
    if {$type ni {line branch}} {
        stop "point of unknown type $type in $file line [dict get $point l]"
    }

    if {[dict exists $point S]} {
        set statement_lines [line_set [dict get $point S]]
    } else {
        set statement_lines [list [dict get $point l]]
    }
    foreach line $statement_lines {
        set key [list $level $file $line]
        if {![dict exists $lines $key]} {
            dict set lines $key 0
        }
        if {$count > 0} {
            dict set lines $key 1
        }
    }

    if {$type eq "branch" || $comment eq "case"} {
        set key [list $level $file [dict get $point l] [dict get $point n] $comment]
        if {![dict exists $branches $key]} {
            dict set branches $key 0
        }
        if {$count > 0} {
            dict set branches $key 1
        }
    }
}

# TOTALS
proc add {totals_name key reached} {
    upvar $totals_name totals
    dict incr totals [concat $key total]
    if {$reached} {
        dict incr totals [concat $key reached]
    }
}

set totals [dict create]
dict for {key reached} $lines {
    lassign $key level file
    add totals [list $level $file lines] $reached
    add totals [list $level all lines] $reached
}
dict for {key reached} $branches {
    lassign $key level file
    add totals [list $level $file branches] $reached
    add totals [list $level all branches] $reached
}

proc figure {totals key} {
    set total [expr {[dict exists $totals [concat $key total]] ? [dict get $totals [concat $key total]] : 0}]
    set reached [expr {[dict exists $totals [concat $key reached]] ? [dict get $totals [concat $key reached]] : 0}]
    if {$total == 0} {
        return [list 0 0 -]
    }
    return [list $reached $total [format %.1f [expr {floor(1000.0 * $reached / $total) / 10.0}]]]
}

# TABLE
set row "%-10s %-32s %13s %7s %13s %7s"
puts [format $row level file lines % branches %]
foreach level [list $partition sat_top] {
    set files {}
    foreach key [dict keys $lines] {
        if {[lindex $key 0] eq $level} {
            lappend files [lindex $key 1]
        }
    }
    if {[llength $files] == 0} {
        miss "$level: no points"
        continue
    }
    foreach file [concat [lsort -unique $files] all] {
        lassign [figure $totals [list $level $file lines]] line_reached line_total line_percent
        lassign [figure $totals [list $level $file branches]] branch_reached branch_total branch_percent
        puts [format $row $level $file "$line_reached/$line_total" $line_percent "$branch_reached/$branch_total" $branch_percent]
    }
}

# Files with only instances and continuous assignments give no points.
set counted_files {}
foreach key [dict keys $lines] {
    lappend counted_files [lindex $key 1]
}
foreach file [lsort $::env(RTL_FILES)] {
    if {$file ni $counted_files} {
        puts "note: no line or branch points in $file"
    }
}

# LIMITS
foreach level [list $partition sat_top] {
    foreach kind {lines branches} {
        lassign [figure $totals [list $level all $kind]] reached total percent
        if {$total == 0} {
            miss "$level: no $kind"
        } elseif {100.0 * $reached < $minimum * $total} {
            miss "$level $kind $percent% ($reached of $total) below $minimum%"
        } else {
            puts "PASS $level $kind $percent% ($reached of $total)"
        }
    }
}

# UNREACHED
set report [open $::env(UNCOVERED) w]
foreach key [lsort -dictionary [dict keys [dict filter $branches value 0]]] {
    lassign $key level file line column comment
    puts $report "branch $level $file:$line column $column $comment"
}
foreach key [lsort -dictionary [dict keys [dict filter $lines value 0]]] {
    lassign $key level file line
    puts $report "line $level $file:$line"
}
close $report

if {$misses > 0} {
    puts "coverage: FAIL"
    exit 1
}
puts "coverage: PASS"
