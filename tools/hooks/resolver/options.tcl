# Options of the layout tool for the top

# Pad only the ends that miss hold. Padding the ends that meet it narrowly as well added 3,094
# delay cells by global route, 12% more cells in the top, for hold that estimated wires read worse
# than extraction does. The routed ECO keeps its own margin on extracted wires.
set top_tool_options [dict create \
  hold_repair {-hold_missed_only} \
]
