# Timing reports

# Write slack, total negative slack and the worst paths of the slow corner, and print a summary.
proc report_level_timing {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  set summary [format "%s: slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns" \
    $stage $setup_slack $setup_total $hold_slack]
  utl::info FLW 920 $summary

  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  set channel [open $report w]
  puts $channel $summary
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
}
