# Copy of a netlist in which the scan_out port is an inner wire

lassign $argv source target
set handle [open $source r]
set text [read $handle]
close $handle

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out(\s*\))} $header {\1} header] && ![regsub {scan_out\s*,\s*} $header {} header]} {
    puts stderr "equivalence: scan_out is not in the port list of $source"
    exit 1
}
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput(\s*\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $body {wire\1 scan_out;} body]} {
    puts stderr "equivalence: no output declaration of scan_out in $source"
    exit 1
}

set handle [open $target w]
puts -nonewline $handle $header$body
close $handle
