# Settings of the router's own, kept in the database from the floorplan on

# The router's repairs weigh each percent of the period against area. At the
# default price (1.2% of area for 1% of period) the repair after placement
# gave up on run 30 with the clock missed by over a tenth, calling the target
# out of reach (RSZ-9960), and left thin repeaters on long wires that cost
# 80 to 130 ps a stage once routed. The core has room for more than twice
# the cells, so speed is priced high, and the repairs go on closing the ends
# within reach where the worst one stays missed.
#
# Every port keeps a buffer of its own: on run 36 the repairs merged the
# input buffer of grt_valid into its first gate, and the sign-off's
# port_buffers item failed on it.
set_opt_config -area_per_period 20 -close_reachable 1 -keep_port_buffers 1
report_opt_config
