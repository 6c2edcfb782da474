# ============================================================================
# scan_damage.tcl   Copy of a stitched netlist with one chain fault
# ============================================================================

if { [llength $argv] != 3 || [lindex $argv 0] ni {cut swap mixed} } {
  puts stderr "usage: tclsh scan_damage.tcl cut|swap|mixed NETLIST COPY"
  exit 2
}
lassign $argv fault netlist copy

set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Scan flops: name, clock net, output net, scan input net and its line
# ----------------------------------------------------------------------------

set flops {}
set driver {}
set current ""
for { set number 0 } { $number < [llength $lines] } { incr number } {
  set line [lindex $lines $number]
  if { [regexp {^\s*SDFH\w+\s+(\S+)\s*\(} $line -> name] } {
    set current $name
    dict set flops $current {}
  }
  if { $current eq "" } {
    continue
  }
  foreach {whole pin net} [regexp -all -inline {\.(CLK|QN|SI)\(([^)]*)\)} $line] {
    dict set flops $current $pin [string trim $net]
    if { $pin eq "SI" } {
      dict set flops $current si_line $number
    }
  }
  if { [string match *)\;* $line] } {
    set current ""
  }
}

foreach {name flop} $flops {
  if { ![dict exists $flop QN] || ![dict exists $flop SI] || ![dict exists $flop CLK] } {
    puts stderr "scan_damage: $name has no CLK, QN or SI connection"
    exit 1
  }
  dict set driver [dict get $flop QN] $name
}

# A flop inside a chain takes its scan input from another scan flop
proc inside_chain { clock } {
  global flops driver
  foreach {name flop} $flops {
    if { [dict exists $driver [dict get $flop SI]] && ($clock eq "" || [dict get $flop CLK] eq $clock) } {
      return $name
    }
  }
  puts stderr "scan_damage: no scan flop inside a chain[expr { $clock eq {} ? {} : " on $clock" }]"
  exit 1
}

proc set_scan_input { name net } {
  global flops lines
  set number [dict get $flops $name si_line]
  set line [lindex $lines $number]
  regsub {\.SI\([^)]*\)} $line ".SI($net)" line
  lset lines $number $line
  puts "scan_damage: $name now shifts from '$net'"
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

switch $fault {
  cut {
    set_scan_input [inside_chain ""] ""
  }
  swap {
    # Two neighbouring stages exchange scan inputs, so the first shifts into
    # itself and drops off its chain. A plain change of order would not show
    # at the ports, because every stage is alike.
    set first [inside_chain ""]
    set first_input [dict get $flops $first SI]
    set second ""
    foreach {name flop} $flops {
      if { [dict get $flop SI] eq [dict get $flops $first QN] } {
        set second $name
      }
    }
    if { $second eq "" } {
      puts stderr "scan_damage: $first ends its chain"
      exit 1
    }
    set_scan_input $first [dict get $flops $second SI]
    set_scan_input $second $first_input
  }
  mixed {
    # A clk flop and an hclk flop exchange scan inputs, so each of the two
    # chains takes a flop of the other clock
    set core [inside_chain clk]
    set bus [inside_chain hclk]
    set core_input [dict get $flops $core SI]
    set_scan_input $core [dict get $flops $bus SI]
    set_scan_input $bus $core_input
  }
}

file mkdir [file dirname $copy]
set handle [open $copy w]
puts -nonewline $handle [join $lines "\n"]
close $handle
