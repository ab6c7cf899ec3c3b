# The slice is six times as wide as it is tall, so M2 and M4 carry most of the load and
# M5 almost none. M2 is cut back most, since cell pins and rails crowd it. At 0.3 one
# M4 track overflowed where the pair-edge pins meet the odd bank's corner.
set layer_adjustments {M2 0.25 M3 0.1 M4 0.0 M5 0.0}

# The router's markers stop falling after about ten passes in the middle of the slice.
set route_end_iteration 10

# repair: rounds of rerouting the nets of the last markers, and router passes a round
set repair_rounds 4
set repair_iteration 8
