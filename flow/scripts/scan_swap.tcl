# ============================================================================
# scan_swap.tcl   Replace plain flops by scan flops
# ============================================================================

source $::env(FLOW_SCRIPTS)/util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flop has two more pins than the plain one, which swapMaster
# refuses. Each flop is therefore rebuilt under its own name on its own nets.
proc rebuild_as_scan_flop { block inst master scan_enable } {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap by clock domain
# ----------------------------------------------------------------------------

foreach domain [scan_domains] {
  lassign $domain clock
  set swapped 0
  set kept {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set master_name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [string match SDFH* $master_name] } {
      continue
    }
    set twin [scan_master_name $master_name]
    if { $twin eq "" } {
      lappend kept "[$inst getName] ($master_name)"
      continue
    }
    rebuild_as_scan_flop $block $inst [$db findMaster $twin] $scan_enable
    incr swapped
  }
  utl::info FLW 920 "$clock: $swapped flops swapped to scan flops"
  foreach item $kept {
    utl::info FLW 921 "$clock: no scan twin, left off the chains: $item"
  }
}
