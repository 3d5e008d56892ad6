# The plan turns the snapshot pair by 90 degrees.
set macro_plan [string map {"north_west R0" "north_west R90"} $macro_plan]
