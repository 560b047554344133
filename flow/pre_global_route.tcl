# Global-route layer adjustments
#
# The platform derates every routing layer by 0.25. F3's global route then
# put 368,000 units of demand on M2 and 408,000 on M3, but only 66,000 on M5
# and 1,800 on M7, and its detailed routing left 49,782 violations after
# the first iteration, nearly all on M2 and M3. Derating M2 and M3 more,
# and the upper layers less, moves wire up: on F3's clock-tree database
# these values cut the demand on M2 by 39% and on M3 by 21%, with no
# overflow after four extra iterations and 0.7% more wirelength (scratch
# run E in the F3 record). They are set here, not in the floorplan, so that
# the placer does not read them.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Slew margin of the repair after global routing, in percent of the limit.
# F6's sign-off found the far loads of u_out/net8302 (a BUFx10 with 53
# loads) at 344 ps against the 320 ps limit at FF, made on the wire; the
# global-route estimate of the same net gave 337 ps, so the repair at
# global routing sees such nets but, with no margin, passes those that
# routing then takes over the limit. This hook is sourced in the
# global-route stage ahead of its repair_design, which reads the variable.
set ::env(SLEW_MARGIN) 10

# Fanout limit of the constraints, which write_sdc leaves out of the
# clock-tree stage's SDC that this stage reads
set_max_fanout 32 [current_design]
