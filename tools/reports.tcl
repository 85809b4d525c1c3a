# worst late path of each register that misses, and of those within 300 ps, with where the time goes
set report_folder $::env(REPORTS_DIR)
report_failing_paths -format tsv -slack_max 0 -file $report_folder/3_failing_registers.tsv
report_failing_paths -format tsv -slack_max 300 -file $report_folder/3_register_slack.tsv
