# Even out the clock tree on the global routes, within the tree's bounds
repair_clock_tree -max_skew $::clock_skew_limit -max_slew $::clock_slew_limit
