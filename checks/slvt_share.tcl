# ============================================================================
# slvt_share.tcl   SLVT share of the standard cells of each level
# ============================================================================

set limit 28.0
set files {}
for { set index 0 } { $index < [llength $argv] } { incr index } {
  set word [lindex $argv $index]
  if { $word eq "-limit" } {
    incr index
    set limit [lindex $argv $index]
  } else {
    lappend files $word
  }
}
if { [llength $files] == 0 || ![string is double -strict $limit] } {
  puts stderr "usage: tclsh slvt_share.tcl \[-limit PERCENT\] NETLIST_OR_DEF..."
  exit 2
}

set flavours {R L SL SRAM}
set problems {}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

# Every statement of a module must be a declaration or an instance. Any
# other statement is reported, because it could hide cells.
proc read_verilog { file text } {
  global problems
  set designs {}
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all -line {//.*$} $text "" text
  regsub -all {\mendmodule\M} $text "endmodule;" text

  set design ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if { $statement eq "" || [string match `* $statement] } {
      continue
    }
    if { [regexp {^module (\w+)} $statement -> name] } {
      set design $name
      dict set designs $design {}
    } elseif { $statement eq "endmodule" } {
      set design ""
    } elseif { $design eq "" } {
      lappend problems "$file: statement outside a module: [string range $statement 0 79]"
    } elseif { [regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\M} $statement] } {
      continue
    } elseif { [regexp {^(\w+) (?:#\(.*?\) )?(\\\S+|[A-Za-z_][\w$]*) ?\(.*\)$} $statement -> master] } {
      dict with designs { dict incr $design $master }
    } else {
      lappend problems "$file: unparsed statement in $design: [string range $statement 0 79]"
    }
  }
  return $designs
}

proc read_def { file text } {
  global problems
  if { ![regexp -line {^\s*DESIGN\s+(\S+)\s*;} $text -> design] } {
    lappend problems "$file: no DESIGN statement"
    return {}
  }
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if { $start < 0 || $end < $start
       || ![regexp {^\s*COMPONENTS\s+(\d+)\s*;(.*)$} [string range $text $start $end] -> declared body] } {
    lappend problems "$file: no COMPONENTS section"
    return {}
  }
  set masters {}
  set found 0
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if { $statement eq "" } {
      continue
    }
    if { [regexp {^-\s+\S+\s+(\S+)} $statement -> master] } {
      dict incr masters $master
      incr found
    } else {
      lappend problems "$file: unparsed component: [string range $statement 0 79]"
    }
  }
  if { $found != $declared } {
    lappend problems "$file: COMPONENTS declares $declared, $found read"
  }
  dict create $design $masters
}

# ----------------------------------------------------------------------------
# Read every file
# ----------------------------------------------------------------------------

set designs {}
foreach file $files {
  if { [catch { open $file } handle] } {
    lappend problems "can not read $file"
    continue
  }
  set text [read $handle]
  close $handle
  if { [string match *.def $file] } {
    set read [read_def $file $text]
  } else {
    set read [read_verilog $file $text]
  }
  if { [dict size $read] == 0 } {
    lappend problems "$file: no module or design found"
  }
  set designs [dict merge $designs $read]
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

proc zero_counts { } {
  global flavours
  set counts {}
  foreach flavour $flavours {
    dict set counts $flavour 0
  }
  return $counts
}

proc add_counts { counts more factor } {
  dict for {flavour count} $more {
    dict incr counts $flavour [expr { $count * $factor }]
  }
  return $counts
}

# Own cells of a design, or all cells under it when flat is set. Tap,
# filler and decap cells are left out, so that they can not dilute the share.
proc count_cells { design flat } {
  global designs problems
  set counts [zero_counts]
  dict for {master instances} [dict get $designs $design] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour] } {
      dict incr counts $flavour $instances
    } elseif { [dict exists $designs $master] } {
      if { $flat } {
        set counts [add_counts $counts [count_cells $master 1] $instances]
      }
    } elseif { ![string match fakeram* $master] } {
      lappend problems "$design: $instances instances of $master, which is neither a cell nor a known level"
    }
  }
  return $counts
}

proc has_levels { design } {
  global designs
  foreach master [dict keys [dict get $designs $design]] {
    if { [dict exists $designs $master] } {
      return 1
    }
  }
  return 0
}

# A level that places partitions is also counted flat, as the block
set rows {}
foreach design [lsort [dict keys $designs]] {
  lappend rows [list $design [count_cells $design 0]]
  if { [has_levels $design] } {
    lappend rows [list "$design flat" [count_cells $design 1]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set format "%-16s %9s %9s %9s %9s %9s %8s"
puts [format $format Level Cells RVT LVT SLVT SRAM SLVT%]
set over 0
foreach row $rows {
  lassign $row name counts
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if { $total == 0 } {
    lappend problems "$name: no standard cells"
    continue
  }
  set share [expr { 100.0 * [dict get $counts SL] / $total }]
  puts [format $format $name $total {*}[dict values $counts] [format %.2f $share]]
  if { $share > $limit } {
    puts "FAIL  $name: SLVT is [format %.2f $share]% of $total cells, over $limit%"
    incr over
  }
}

foreach problem $problems {
  puts "FAIL  $problem"
}
if { $over > 0 || [llength $problems] > 0 } {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS  every level at most $limit%"
