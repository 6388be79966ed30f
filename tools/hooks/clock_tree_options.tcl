# laypnr bounds the tree's skew and the slew at its sinks itself. Without a skew bound it spends
# skew on timing, which moves the port registers off the mean arrival.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
