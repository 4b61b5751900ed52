lassign $argv source copy

set file [open $source]
set lines [split [read $file] \n]
close $file

set scan_inputs [lsearch -all -regexp $lines {^\s*\.SI\(.*\)(\);|,)$}]
if {[llength $scan_inputs] < 4} {
  error "$source has [llength $scan_inputs] scan inputs"
}

# Two SI nets swap places. Both chains through them change length or content, so the
# shift simulation must fail on the copy.
set first [lindex $scan_inputs [expr {[llength $scan_inputs] / 4}]]
set second [lindex $scan_inputs [expr {3 * [llength $scan_inputs] / 4}]]

regexp {^(\s*\.SI\()(.*)(\)(\);|,))$} [lindex $lines $first] -> head first_net first_tail
regexp {^(\s*\.SI\()(.*)(\)(\);|,))$} [lindex $lines $second] -> head second_net second_tail
lset lines $first "$head$second_net$first_tail"
lset lines $second "$head$first_net$second_tail"
puts "swapped SI nets $first_net and $second_net (lines [expr {$first + 1}] and [expr {$second + 1}])"

set file [open $copy w]
puts -nonewline $file [join $lines \n]
close $file
