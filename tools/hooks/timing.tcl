# Near-critical registers by cause, for the owners of the RTL
report_failing_paths -format tsv -slack_max 50 -max_count 40 -file $::reports/6_place_critical_$::mode.tsv
