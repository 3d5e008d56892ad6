# The report was made on another final DEF.
s/\("build\/eco\/reacq_lane\/final.def": "\)[0-9a-f]*/\1ffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffffff/
