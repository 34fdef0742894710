#!/usr/bin/env tclsh
# Approved cell subset of a Liberty library, after the specification's "Scope"

if {[llength $argv] != 2} {
    puts stderr "usage: approved_cells.tcl LIBERTY OUTPUT_DIR"
    exit 2
}
lassign $argv liberty_path output_dir

if {![file readable $liberty_path]} {
    puts stderr "approved_cells: cannot read $liberty_path"
    exit 1
}

# Liberty reader
# Pins inside a test_cell group describe the scan view and are skipped.

set cells {}

proc open_cell {name} {
    global cells cell
    lappend cells $name
    set cell($name,inputs) {}
    set cell($name,outputs) {}
    set cell($name,inouts) {}
    set cell($name,groups) {}
    set cell($name,attributes) {}
}

if {[string match *.gz $liberty_path]} {
    set channel [open "|gzip -dc [list $liberty_path]" r]
} else {
    set channel [open $liberty_path r]
}

set depth 0
set cell_depth -1
set pin_depth -1
set skip_depth -1
set current_cell ""
set current_pin ""
set line_number 0

while {[gets $channel line] >= 0} {
    incr line_number
    regsub {/\*.*?\*/} $line "" line
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]

    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> group argument]} {
        set argument [string trim $argument " \t\""]
        set level [expr {$depth + 1}]
        if {$skip_depth >= 0} {
            # inside a skipped group
        } elseif {$group eq "cell" && $cell_depth < 0} {
            set current_cell $argument
            set cell_depth $level
            open_cell $current_cell
        } elseif {$current_cell ne "" && $level == $cell_depth + 1} {
            if {$group in {pin bus}} {
                set current_pin $argument
                set pin_depth $level
                set pin_direction ""
                set pin_attributes {}
            } elseif {$group eq "test_cell"} {
                set skip_depth $level
            } else {
                lappend cell($current_cell,groups) $group
                if {$group eq "pg_pin"} {
                    set skip_depth $level
                }
            }
        } elseif {$pin_depth > 0 && $level == $pin_depth + 1} {
            # timing and power groups of a pin carry nothing needed here
            set skip_depth $level
        }
    } elseif {$skip_depth < 0 && [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
        if {$pin_depth > 0 && $depth == $pin_depth} {
            dict set pin_attributes $key [string trim $value]
        } elseif {$current_cell ne "" && $depth == $cell_depth} {
            dict set cell($current_cell,attributes) $key [string trim $value]
        }
    }

    set depth [expr {$depth + $opens - $closes}]

    if {$skip_depth >= 0 && $depth < $skip_depth} {
        set skip_depth -1
    }
    if {$pin_depth > 0 && $depth < $pin_depth} {
        set direction [expr {[dict exists $pin_attributes direction] ? [dict get $pin_attributes direction] : ""}]
        switch -- $direction {
            input { lappend cell($current_cell,inputs) [list $current_pin $pin_attributes] }
            output { lappend cell($current_cell,outputs) [list $current_pin $pin_attributes] }
            inout { lappend cell($current_cell,inouts) [list $current_pin $pin_attributes] }
            internal {}
            default {
                puts stderr "approved_cells: $liberty_path:$line_number: pin $current_pin of $current_cell has no direction"
                exit 1
            }
        }
        set pin_depth -1
        set current_pin ""
    }
    if {$cell_depth > 0 && $depth < $cell_depth} {
        set cell_depth -1
        set current_cell ""
    }
}
close $channel

if {$depth != 0} {
    puts stderr "approved_cells: $liberty_path: unbalanced braces at the end (depth $depth)"
    exit 1
}
if {[llength $cells] == 0} {
    puts stderr "approved_cells: $liberty_path: no cells found"
    exit 1
}

# Classification
# Each cell is judged by its Liberty description, and removed only if it is
# of an excluded kind. A cell that no rule covers stops the script rather
# than being approved by guess.

proc attribute {name key} {
    global cell
    if {[dict exists $cell($name,attributes) $key]} {
        return [dict get $cell($name,attributes) $key]
    }
    return ""
}

proc pin_attribute {pin key} {
    lassign $pin pin_name attributes
    if {[dict exists $attributes $key]} {
        return [dict get $attributes $key]
    }
    return ""
}

proc is_delay_name {name} {
    regexp -nocase {dly|delay} $name
}

# Returns {kind verdict} with verdict approved or excluded, or {unknown reason}.
proc classify {name} {
    global cell
    set inputs $cell($name,inputs)
    set outputs $cell($name,outputs)
    set inouts $cell($name,inouts)
    set groups $cell($name,groups)
    set footprint [attribute $name cell_footprint]

    if {[regexp {_16$} $name]} {
        return {drive-16 excluded}
    }
    foreach pin [concat $outputs $inouts] {
        if {[pin_attribute $pin three_state] ne ""} {
            return {tri-state excluded}
        }
        if {[pin_attribute $pin driver_type] eq "bus_hold"} {
            return {tri-state excluded}
        }
    }
    if {"memory" in $groups || [attribute $name is_macro_cell] eq "true"} {
        return {macro approved}
    }
    if {[attribute $name clock_gating_integrated_cell] ne ""} {
        return {clock-gate approved}
    }
    if {"latch" in $groups || "latch_bank" in $groups} {
        return {latch excluded}
    }
    if {"ff" in $groups || "ff_bank" in $groups} {
        return {flip-flop approved}
    }
    if {"statetable" in $groups} {
        return {unknown "statetable without ff or latch"}
    }
    if {[attribute $name is_filler_cell] eq "true" || [attribute $name is_decap_cell] eq "true"} {
        return {physical approved}
    }
    if {[llength $outputs] == 0 && [llength $inouts] == 0} {
        if {[llength $inputs] <= 1} {
            return {physical approved}
        }
        return {unknown "inputs without an output"}
    }
    if {[llength $inouts] > 0} {
        return {unknown "inout pin"}
    }
    if {[llength $outputs] != 1} {
        return [list unknown "[llength $outputs] outputs on a combinational cell"]
    }

    set function [string map {" " ""} [pin_attribute [lindex $outputs 0] function]]
    set input_count [llength $inputs]
    if {$function eq ""} {
        return {unknown "output without a function"}
    }
    if {$input_count == 0} {
        if {$function in {0 1 1'b0 1'b1}} {
            return {tie approved}
        }
        return [list unknown "no inputs and function $function"]
    }
    if {$input_count == 1} {
        set input_name [lindex $inputs 0 0]
        if {$function eq $input_name || $function eq "($input_name)"} {
            if {[is_delay_name $name] || [is_delay_name $footprint]} {
                return {delay excluded}
            }
            if {[regexp -nocase {buf} $footprint] || [regexp -nocase {buf} $name]} {
                return {buffer approved}
            }
            return {unknown "non-inverting single-input cell that is neither a buffer nor a delay cell"}
        }
        if {$function in [list "!$input_name" "!($input_name)" "${input_name}'"]} {
            return {inverter approved}
        }
        return [list unknown "single-input function $function"]
    }
    if {$input_count <= 3} {
        return {gate approved}
    }
    if {$input_count == 4} {
        return {four-input excluded}
    }
    set input_names [lmap pin $inputs {lindex $pin 0}]
    if {[regexp -nocase {mux4} $footprint$name] || ($input_count == 6 && [llength [lsearch -all -regexp $input_names {^S[0-9]$}]] == 2)} {
        return {4:1-mux excluded}
    }
    if {$input_count == 5 && [string match {!(*)} $function] && [string first * $function] >= 0} {
        return {five-input-aoi excluded}
    }
    return [list unknown "$input_count-input function $function"]
}

set approved {}
set excluded {}
set unknown {}
set table {}

foreach name $cells {
    lassign [classify $name] kind verdict
    switch -- $kind {
        unknown {
            lappend unknown "$name: $verdict"
        }
        default {
            lappend table [list $name $kind $verdict]
            if {$verdict eq "approved"} {
                lappend approved $name
            } else {
                lappend excluded $name
            }
        }
    }
}

if {[llength $unknown] > 0} {
    foreach entry $unknown {
        puts stderr "approved_cells: cannot classify $entry"
    }
    puts stderr "approved_cells: [llength $unknown] cells unclassified in $liberty_path, no list written"
    exit 1
}

# Output

file mkdir $output_dir
set library [file rootname [file tail [regsub {\.gz$} $liberty_path ""]]]

set handle [open [file join $output_dir approved_cells.txt] w]
puts $handle [join [lsort $approved] \n]
close $handle

set handle [open [file join $output_dir dont_use_cells.txt] w]
puts $handle [join [lsort $excluded] \n]
close $handle

set handle [open [file join $output_dir cell_kinds.tsv] w]
puts $handle "cell\tkind\tverdict"
foreach row [lsort -index 0 $table] {
    puts $handle [join $row \t]
}
close $handle

puts "approved_cells: $library: [llength $approved] approved, [llength $excluded] excluded, written to $output_dir"
