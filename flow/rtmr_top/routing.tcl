# The global route uses 4% of the top's capacity, most of it on M2 and M4 in the
# channels and on M7 across the slices. M2 to M5 are cut back to spread the channel
# nets over more layers, which still routes without overflow.
set layer_adjustments {M2 0.4 M3 0.3 M4 0.2 M5 0.1 M6 0.0 M7 0.0}

set route_end_iteration 20

# repair: rounds of rerouting the nets of the last markers, and router passes a round
set repair_rounds 4
set repair_iteration 8
