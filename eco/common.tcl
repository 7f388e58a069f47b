# the plan as a dict of record kind to a flat list of its fields
proc read_plan {file} {
    set plan [dict create new_register {} removed_register {} cell {} endpoint {}]
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [lassign $line kind]
        dict lappend plan $kind {*}$fields
    }
    close $in
    return $plan
}

proc read_list {file} {
    set in [open $file]
    set items [split [string trim [read $in]] \n]
    close $in
    return $items
}

proc write_list {file items} {
    set out [open $file w]
    foreach item $items {
        puts $out $item
    }
    close $out
}

# the database escapes the brackets of flattened names
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\ ""} $name
}
