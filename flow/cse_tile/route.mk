# Routing and final stage of cse_tile
# Clocks are routed on M4 to M6, which the clock tree's M5 estimate relies on. Otherwise global
# routing keeps the platform's settings (FASTROUTE_TCL), which hold back 0.25 of every layer from
# M2 to M6. A trial global route of the first tree used 46% of M2 and 32% of M3 with no overflow.
export MIN_CLK_ROUTING_LAYER = M4
