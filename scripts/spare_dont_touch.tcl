# Spare instances and their tie nets keep dont_touch in the level's final database

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare cells: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

set level [setting CHECK_LEVEL]
set layout [setting CHECK_LAYOUT]
set pattern [setting SPARE_PATTERN]
set result_path [setting CHECK_RESULT]
file delete $result_path
if {![file isfile $layout] || [file size $layout] == 0} {
    puts "spare cells $level dont_touch: FAIL, missing or empty $layout"
    exit 1
}

# Spares that a fix has taken lose dont_touch when they are wired, as do the nets that they drive.
# Each mapping is a table whose first column names the spare.
set taken [dict create]
if {[info exists ::env(USED_MAPPINGS)]} {
    foreach entry $::env(USED_MAPPINGS) {
        lassign [split $entry =] fix path
        if {![file isfile $path] || [file size $path] == 0} {
            puts "spare cells $level dont_touch: FAIL, the mapping of $fix is missing or empty: $path"
            exit 1
        }
        set handle [open $path r]
        set header [split [gets $handle] \t]
        if {[lindex $header 0] ne "spare"} {
            puts "spare cells $level dont_touch: FAIL, $path does not begin with the column spare"
            exit 1
        }
        while {[gets $handle line] >= 0} {
            if {[string trim $line] ne ""} {
                dict set taken [lindex [split $line \t] 0] $fix
            }
        }
        close $handle
    }
}

read_db $layout
set block [ord::get_db_block]

# A tie net is any net that a free spare drives, whatever its name.
set instances 0
set nets {}
set missing {}
set skipped 0
foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
        continue
    }
    if {[dict exists $taken [$inst getName]]} {
        incr skipped
        continue
    }
    incr instances
    if {![$inst isDoNotTouch]} {
        lappend missing [$inst getName]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {![$net isDoNotTouch]} {
        lappend missing $name
    }
}

if {$instances == 0} {
    set line "spare cells $level dont_touch: FAIL, no instance matches $pattern in $layout"
} elseif {$skipped != [dict size $taken]} {
    set line "spare cells $level dont_touch: FAIL, $skipped of the [dict size $taken] spares that fixes have taken are in $layout"
} elseif {[llength $missing] > 0} {
    set line "spare cells $level dont_touch: FAIL, [llength $missing] of $instances instances and [dict size $nets] tie nets without it, such as [lrange [lsort $missing] 0 3]"
} else {
    set line "spare cells $level dont_touch: PASS, $instances free instances and [dict size $nets] tie nets, $skipped taken by fixes left out"
}
set handle [open $result_path w]
puts $handle $line
close $handle
puts $line
exit [expr {[string match "*: PASS,*" $line] ? 0 : 1}]
