# CLOCK TREE
# Every leaf keeps one sink free under the kit's fanout limit, so that a
# later metal change can clock a spare flip-flop from the nearest leaf.
set clock_leaf_sinks 7
