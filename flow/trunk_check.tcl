# Rule check of boxes around the trunk's changes, in a session of its own
# The detailed router's checker reads the design once a session, so the finishing stage writes its database
# after each round of changes and checks it here. Each box's markers go to a report of their own.
set_thread_count 4
read_db $::env(TRUNK_CHECK_DB)
set channel [open $::env(TRUNK_CHECK_BOXES)]
set boxes [split [string trim [read $channel]] "\n"]
close $channel
set index 0
foreach box $boxes {
  set report $::env(TRUNK_CHECK_OUT)_$index.rpt
  file delete $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} { error "trunk_check: the rule check wrote no report $report" }
  incr index
}
puts "trunk_check: $index boxes checked"
