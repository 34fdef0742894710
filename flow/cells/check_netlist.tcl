#!/usr/bin/env tclsh
# Fails on any cell of a Verilog netlist that is neither approved nor a listed macro

if {[llength $argv] < 2} {
    puts stderr "usage: check_netlist.tcl APPROVED_LIST NETLIST \[MACRO_PATTERN ...\]"
    exit 2
}
set macro_patterns [lassign $argv approved_path netlist_path]

foreach path [list $approved_path $netlist_path] {
    if {![file readable $path]} {
        puts stderr "check_netlist: cannot read $path"
        exit 1
    }
}

set handle [open $approved_path r]
set approved [dict create]
foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name ne ""} {
        dict set approved $name 1
    }
}
close $handle
if {[dict size $approved] == 0} {
    puts stderr "check_netlist: $approved_path lists no cells"
    exit 1
}

if {[string match *.gz $netlist_path]} {
    set handle [open "|gzip -dc [list $netlist_path]" r]
} else {
    set handle [open $netlist_path r]
}
set text [read $handle]
close $handle

# Comments, attributes and escaped names would break the statement split
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
regsub -all {\(\*.*?\*\)} $text " " text
regsub -all {\\[^ \t\n]+} $text "escaped_name" text

set keywords {module endmodule input output inout wire reg tri supply0 supply1 assign
    parameter localparam defparam specify endspecify primitive endprimitive timescale
    genvar generate endgenerate function endfunction task endtask integer real time}
set primitives {and or nand nor xor xnor not buf bufif0 bufif1 notif0 notif1}

set modules [dict create]
foreach {match name} [regexp -all -inline {\mmodule\s+([A-Za-z_][A-Za-z0-9_$]*)} $text] {
    dict set modules $name 1
}
if {[dict size $modules] == 0} {
    puts stderr "check_netlist: $netlist_path holds no module"
    exit 1
}

set usage [dict create]
set instance_count 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement "" statement
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?([A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $statement -> master params instance]} {
        continue
    }
    if {$master in $keywords || $master in $primitives} {
        if {$master in $primitives} {
            dict incr usage "primitive:$master"
        }
        continue
    }
    if {[dict exists $modules $master]} {
        continue
    }
    incr instance_count
    dict incr usage $master
}

if {$instance_count == 0} {
    puts stderr "check_netlist: $netlist_path instantiates no cell"
    exit 1
}

set forbidden {}
dict for {master count} $usage {
    if {[dict exists $approved $master]} {
        continue
    }
    set is_macro 0
    foreach pattern $macro_patterns {
        if {[string match $pattern $master]} {
            set is_macro 1
        }
    }
    if {!$is_macro} {
        lappend forbidden "$master ($count)"
    }
}

if {[llength $forbidden] > 0} {
    puts stderr "check_netlist: FAIL $netlist_path uses cells off the approved list: [join [lsort $forbidden] {, }]"
    exit 1
}
puts "check_netlist: PASS $netlist_path, $instance_count instances of [dict size $usage] cells, all approved"
