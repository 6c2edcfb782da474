# ============================================================================
# views_signed.tcl   Layout and constraints as the sign-off run read them
# ============================================================================

package require json

if { [llength $argv] < 2 } {
  puts stderr "usage: tclsh views_signed.tcl REPORT_JSON PREFIX..."
  exit 2
}
set report_file [lindex $argv 0]
set prefixes [lrange $argv 1 end]

if { [catch { open $report_file } handle] } {
  puts stderr "FAIL  no sign-off report $report_file"
  exit 1
}
set report [json::json2dict [read $handle]]
close $handle

if { [dict get $report verdict] ne "PASS" } {
  puts stderr "FAIL  $report_file: verdict [dict get $report verdict], not PASS"
  exit 1
}

# Every input under a prefix must still have the content that was signed off
set failed 0
set matched 0
foreach path [lsort [dict keys [dict get $report inputs]]] {
  set signed [dict get $report inputs $path]
  set wanted 0
  foreach prefix $prefixes {
    if { [string match $prefix* $path] } {
      set wanted 1
    }
  }
  if { !$wanted } {
    continue
  }
  incr matched
  if { ![file isfile $path] } {
    puts stderr "FAIL  $path, read by $report_file, is missing"
    incr failed
    continue
  }
  set digest [lindex [exec sha256sum $path] 0]
  if { $digest ne $signed } {
    puts stderr "FAIL  $path differs from the file that $report_file read"
    incr failed
    continue
  }
  puts "$digest  $path"
}

if { $matched == 0 } {
  puts stderr "FAIL  $report_file names no input under $prefixes"
  exit 1
}
exit [expr { $failed > 0 }]
