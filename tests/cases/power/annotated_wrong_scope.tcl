# The lane's activity is read from the top's scope, whose nets are not the
# lane's.
set activity_root reacq_tb/dut
