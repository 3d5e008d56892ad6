# The report was made on another final DEF.
s/\("build\/spares\/reacq_lane\/final.def": "\)[0-9a-f]*/\1ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff/
