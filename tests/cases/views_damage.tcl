# ============================================================================
# views_damage.tcl   Damaged copy of the partition's views
# ============================================================================

set folder [lindex $argv 0]

# Each edit must change its file, or the case would test nothing
proc rewrite { name pattern replacement } {
  global folder
  set path [file join $folder $name]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if { [regsub -line $pattern $text $replacement text] != 1 } {
    error "$name: no single match for $pattern"
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Missing and empty files
file delete [file join $folder egs_port_slow.spef]
close [open [file join $folder egs_port_shift.sdc] w]

# Slow view copied over the fast one
file copy -force [file join $folder egs_port_slow.lib] [file join $folder egs_port_fast.lib]

# Typical parasitics of another design
rewrite egs_port_typical.spef {^\*DESIGN "egs_port"} {*DESIGN "egs_top"}

# LEF pin turned round
rewrite egs_port.lef {(PIN bist_start\n\s*DIRECTION) INPUT} {\1 OUTPUT}

# Netlist without one output
rewrite egs_port.v {^\s*output bist_done;\n} ""

# Slow view without its estimate note
rewrite egs_port_slow.lib {^/\* Estimate:.*\n} ""

# Typical view with one pin renamed
rewrite egs_port_typical.lib {pin\("bist_fail"\)} {pin("bist_fault")}
