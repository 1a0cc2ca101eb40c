# Options of the layout tool, for both levels

# clock_tree: bound the tree's skew, and keep clock gates from being cloned.
# hold_repair: pad only the ends that miss the hold margin. Padding the ends that meet it
# narrowly as well added 3,094 delay cells to the top by global route, for hold that estimated
# wires read worse than extraction does, and 488 buffers to the partition at global route, where
# its worst hold was 0.0 ps. The routed ECO keeps its own margin on extracted wires.
set tool_options [dict create \
  clock_tree [list -max_skew $::clock_skew_limit -no_gate_clones] \
  hold_repair {-hold_missed_only} \
]
