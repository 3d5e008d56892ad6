# The report names a fast corner for which the run wrote no SPEF.
s/"name": "fast_1p32V_m40C"/"name": "fast_1p32V_m55C"/
