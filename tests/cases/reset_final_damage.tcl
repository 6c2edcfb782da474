# ============================================================================
# reset_final_damage.tcl   Copy of a netlist with one input port left open
# ============================================================================

if { [llength $argv] != 3 } {
  puts stderr "usage: tclsh reset_final_damage.tcl PORT NETLIST COPY"
  exit 2
}
lassign $argv port netlist copy

set handle [open $netlist]
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Open every cell pin on the port's net
# ----------------------------------------------------------------------------

# The routed netlist drives the port's loads through an input buffer, so
# this leaves the whole reset tree floating behind that buffer.
set count [regsub -all "(\\.\\w+)\\(\\s*$port\\s*\\)" $text {\1()} text]
if { $count == 0 } {
  puts stderr "reset_final_damage: no cell pin on net $port in $netlist"
  exit 1
}
puts "reset_final_damage: $count pins on $port left open"

file mkdir [file dirname $copy]
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
