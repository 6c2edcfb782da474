# ============================================================================
# scan_enable_split.tcl   Bound the loads of each scan_en tree net
# ============================================================================

# The placement repair and the hold repair with scan_en free each rebuild
# the enable's tree. The hold repair left one net of the partition's tree
# on 65 scan flops (run 022), and the placement repair one net of the top's
# (run 027), against the floorplan check's bar of 64. A tree net above the
# bar hands the loads east of its median to a new buffer placed among them.
set scan_fanout_limit 64
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set split_nets 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
  if { [llength $loads] <= $scan_fanout_limit } {
    continue
  }
  set east [lrange [lsort -real -index 0 $loads] [expr { [llength $loads] / 2 }] end]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $east {
    lassign $load x y iterm
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set location [list [expr { $sum_x / double([llength $east]) / $dbu }] [expr { $sum_y / double([llength $east]) / $dbu }]]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pins -location $location \
    -buffer_name scan_enable_split -net_name scan_enable_split
  incr split_nets
}
utl::info FLW 965 "$split_nets scan_en nets over $scan_fanout_limit loads split"
