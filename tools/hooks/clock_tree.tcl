# Clock tree repair

# Even out the tree's arrivals after it is built
repair_clock_tree -max_skew $::clock_skew_limit -judge_by skew
