clock_tree_synthesis -keep_tree -max_skew $clock_max_skew
