# Options of the layout tool

# Bound the tree's skew, and keep clock gates from being cloned
set tool_options [dict create \
  clock_tree [list -max_skew $::clock_skew_limit -no_gate_clones] \
]
