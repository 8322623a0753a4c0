# near-critical paths of a layout stage, one row a register, from the layout tool's own report
proc report_near_critical {file} {
  report_failing_paths -format tsv -slack_max $::near_critical -file $file
}
