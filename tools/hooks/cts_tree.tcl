# Bound the tree's skew and slew, which the tree builder otherwise spends on
# timing
lappend ::tree_options -max_skew $::clock_skew_limit -max_slew $::clock_slew_limit
