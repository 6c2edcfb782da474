# ============================================================================
# scan_flops.tcl   Scan flops of a netlist hierarchy, counted flat
# ============================================================================

if { [llength $argv] < 2 } {
  puts stderr "usage: tclsh scan_flops.tcl TOP NETLIST..."
  exit 2
}
set top [lindex $argv 0]
set keywords {module endmodule input output inout wire assign supply0 supply1}

# ----------------------------------------------------------------------------
# Instances of each module
# ----------------------------------------------------------------------------

set modules {}
foreach netlist [lrange $argv 1 end] {
  set handle [open $netlist]
  set module ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*module\s+(\w+)} $line -> name] } {
      set module $name
      dict set modules $module {}
    } elseif { [regexp {^\s*endmodule} $line] } {
      set module ""
    } elseif { $module ne "" && [regexp {^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master] } {
      if { $master ni $keywords } {
        dict with modules { dict incr $module $master }
      }
    }
  }
  close $handle
}

if { ![dict exists $modules $top] } {
  puts stderr "scan_flops: module $top is not defined in the netlists"
  exit 1
}

# ----------------------------------------------------------------------------
# Flat count
# ----------------------------------------------------------------------------

# A module defined in the netlists counts once for each of its instances

proc scan_flops { modules name } {
  set count 0
  dict for {master instances} [dict get $modules $name] {
    if { [string match SDFH* $master] } {
      incr count $instances
    } elseif { [dict exists $modules $master] } {
      incr count [expr { $instances * [scan_flops $modules $master] }]
    } elseif { ![string match *_ASAP7_75t_* $master] && ![string match fakeram* $master] } {
      puts stderr "scan_flops: $name instantiates $master, which no netlist defines"
      exit 1
    }
  }
  return $count
}

puts [scan_flops $modules $top]
