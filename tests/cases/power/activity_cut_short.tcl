# The activity file ends after two thirds of its lines, as a run stopped
# while writing it would leave it.
set channel [open $activity_file]
set lines [split [read $channel] \n]
close $channel
set activity_file [file join [file dirname $activity_file] case_cut_short.saif]
set channel [open $activity_file w]
puts $channel [join [lrange $lines 0 [expr {[llength $lines] * 2 / 3}]] \n]
close $channel
