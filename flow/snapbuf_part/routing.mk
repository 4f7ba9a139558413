# GLOBAL ROUTING
# Clock nets above the leaf level take M5 and M6, the partition's trunk layers.
export MIN_CLK_ROUTING_LAYER = M5
