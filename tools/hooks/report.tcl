# Failing ends by register, with where their time goes
report_failing_paths -format tsv -max_count 200 -file $::report_dir/${::stage}_failing.tsv
