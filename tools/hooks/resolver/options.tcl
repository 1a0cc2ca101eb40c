# Options of the layout tool for the top

# Pad only the ends that miss hold. Padding the ends that meet it narrowly took some 3,000 delay
# cells a stage and the top past its cell ceiling.
set top_tool_options [dict create \
  hold_repair {-hold_missed_only} \
]
