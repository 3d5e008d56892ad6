# The top's net into the first configuration data pin of lane 0 carries
# 25 pF, which no core cycle covers.
set pin [lindex [lsort -dictionary [lmap pin [get_pins u_lane0/cfg_data*] {get_full_name $pin}]] 0]
set_load 25.0 [get_nets -of_objects [get_pins $pin]]
