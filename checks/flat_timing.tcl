set ::env(CHECK_NAME) flat_timing
source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] derates.tcl]

# SLACK
set tag "${mode}_$corner"
set failed 0
foreach {kind limit} {setup max hold min} {
  set worst [sta::worst_slack -$limit]
  set total [sta::total_negative_slack -$limit]
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e9} {
    puts "flat_timing: no $kind slack found, so nothing is constrained"
    set failed 1
    continue
  }
  puts [format "FIGURE %s_wns_ps_%s %.1f" $kind $tag $worst]
  puts [format "FIGURE %s_tns_ps_%s %.1f" $kind $tag $total]
  if {$worst < 0} {
    puts [format "flat_timing: %s slack %.1f ps" $kind $worst]
    report_checks -path_delay $limit -group_path_count 5 -format end -digits 1
    report_checks -path_delay $limit -digits 1
    set failed 1
  }
}

if {$failed} {
  puts "FAIL flat_timing"
  exit 1
}
puts "PASS flat_timing"
