# Signed worst slack and total negative slack of setup and hold

# The worst slack is printed with its sign, also when it is positive, so
# that the margin of a stage that meets timing can be read
proc report_slack_summary {} {
  puts "summary"
  foreach {label tns_label side} {wns tns max whs ths min} {
    puts [format "%s %+.3f" $label [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts [format "%s %+.3f" $tns_label [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
}
