# Placement hook

# List failing registers with the share of logic, wire and skew in each path
file mkdir $build/reports
report_failing_paths -format tsv -slack_max 0 -file $build/reports/3_place_failing.tsv
