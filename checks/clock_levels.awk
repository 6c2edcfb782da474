# ============================================================================
# clock_levels.awk   Levels lines of the clock levels logs read back
# ============================================================================

# Run on the logs of check-clock-levels with corners and instances set. A
# levels line passes only if it reads whole, its difference is that of its
# two means and lies within its bar, and the bar is at most the 30 ps of
# the specification. Every instance needs a line at every corner.

function number(text) {
  return text ~ /^[-+]?[0-9]+(\.[0-9]+)?$/
}

function refuse(why) {
  print "FAIL  " why ": " $0
  failed = 1
}

BEGIN {
  failed = 0
}

$1 == "CLOCK" && $4 == "levels" {
  seen[$2 " " $5] = 1
  if (NF != 18 || $6 != "port_n" || $8 != "port_mean_ps" || $10 != "top_n" ||
      $12 != "top_mean_ps" || $14 != "difference_ps" || $16 != "bar_ps") {
    refuse("levels line not read")
    next
  }
  if (!number($7) || !number($9) || !number($11) || !number($13) ||
      !number($15) || !number($17) || $7 < 1 || $11 < 1) {
    refuse("levels line without figures")
    next
  }
  difference = $9 - $13
  if (difference - $15 > 0.16 || $15 - difference > 0.16) {
    refuse("levels line whose difference is not that of its means")
    next
  }
  if ($17 > 30 || $15 > $17 || -$15 > $17 || $18 != "PASS") {
    refuse("levels line that fails, or with a bar above 30 ps")
  }
}

END {
  count_corners = split(corners, corner_list, " ")
  count_instances = split(instances, instance_list, " ")
  if (count_corners == 0 || count_instances == 0) {
    print "FAIL  no corners or instances given to the levels lines"
    failed = 1
  }
  for (c = 1; c <= count_corners; c++) {
    for (i = 1; i <= count_instances; i++) {
      key = corner_list[c] " " instance_list[i]
      if (!(key in seen)) {
        print "FAIL  no levels line for " instance_list[i] " at the " corner_list[c] " corner"
        failed = 1
      }
    }
  }
  exit failed
}
