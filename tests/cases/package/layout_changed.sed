# The report was made on another final DEF.
s/\("build\/\([a-z0-9]*\/\)\{0,1\}spares\/reacq_lane\/final.def": "\)[0-9a-f]*/\1ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff/
