# ============================================================================
# flat_timing.tcl : setup and hold of both levels timed flat
# ============================================================================
# sta -exit scripts/flat_timing.tcl, with the FLAT_* variables of
# flat_design.tcl and FLAT_RESULT, the table to write. Setup counts every
# late check (recovery and maximum delays too), hold every early one.

source [file join [file dirname [info script]] flat_design.tcl]

set result [open $::env(FLAT_RESULT) w]
puts $result [join {mode corner check wns_ns tns_ns failing worst_endpoint} \t]
set failures 0
foreach check {setup hold} side {max min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint [expr {$worst eq "" ? "-" : [get_full_name [$worst pin]]}]
  puts $result [join [list $flat_mode $flat_corner $check [format %.3f $wns] [format %.3f $tns] $failing $endpoint] \t]

  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s %s WNS %.3f ns, TNS %.3f ns, %d endpoints failing, worst at %s (%s %s)" \
    $verdict $check $wns $tns $failing $endpoint $flat_mode $flat_corner]
  report_checks -path_delay $side -group_path_count 3 -format end
}
close $result

if {$failures} { exit 1 }
