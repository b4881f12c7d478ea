# Clock tree hook

# Bound the skew, which the tree builder otherwise spends on timing
lappend tree_options -max_skew 30
