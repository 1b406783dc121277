# Registers and ports within 20 ps of a miss, with the share of logic, wire and skew in each path.
report_failing_paths -format tsv -slack_max 20 -file $report_dir/3_place_near_misses.tsv
