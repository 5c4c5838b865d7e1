# Clock settings

# Route the trunks from M4 up to the level's top layer, and estimate every
# clock wire as M5, where the trunks will mostly run
regexp {^M(\d+)-M(\d+)$} $::env(ROUTING_LAYERS) -> lowest highest
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M$highest
set_wire_rc -clock -layer M5

# Bounds of the tree. Port budgets count from the mean arrival, so the port
# registers must lie within 30 ps of it: the skew bound keeps the tree from
# spending skew on timing. The slew aim at the slow corner leaves the clock
# pins under 60 ps at the typical one.
set clock_skew_limit 30
set clock_slew_limit 65
