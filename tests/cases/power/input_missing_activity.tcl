# The activity file of the window is missing.
set activity_file [file join [file dirname $activity_file] missing.saif]
