# Worst paths by register after placement, split into logic, wire and skew
report_failing_paths -format tsv -max_count 40 -file $out_dir/place.failing.tsv
report_failing_paths -format tsv -slack_max 1e9 -max_count 20 -file $out_dir/place.worst.tsv
