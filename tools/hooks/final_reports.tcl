# Worst paths by register on extracted wires, split into logic, wire and skew
report_failing_paths -format tsv -max_count 40 -file $out_dir/final.failing.tsv
report_failing_paths -format tsv -slack_max 1e9 -max_count 20 -file $out_dir/final.worst.tsv
