# ============================================================================
# util.tcl   Shared procedures of the layout scripts
# ============================================================================

# Scan twin of a plain rising-edge flop, or an empty string
proc scan_master_name { name } {
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour] } {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc master_area_um2 { master dbu } {
  expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }
}

# Standard-cell, SRAM and partition area, with every plain flop counted as
# its scan twin
proc swapped_areas { block } {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set srams 0.0
  set partitions 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_master_name [$master getName]]
    if { $twin ne "" } {
      set master [$db findMaster $twin]
    }
    set area [master_area_um2 $master $dbu]
    if { [$master isBlock] && [string match fakeram* [$master getName]] } {
      set srams [expr { $srams + $area }]
    } elseif { [$master isBlock] } {
      set partitions [expr { $partitions + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  list $cells $srams $partitions
}

# Welltap area of a core, from the platform's tap distance of 25 um
proc tap_area_estimate { width height } {
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set rows [expr { $height / 0.27 }]
  set per_row [expr { $width / 25.0 + 4 }]
  expr { $rows * $per_row * [master_area_um2 $tap [[ord::get_db_block] getDbUnitsPerMicron]] }
}

proc snap_up { value step } {
  expr { ceil($value / $step - 1e-9) * $step }
}


# Scan chain settings: {clock first_port_bit last_port_bit} for each domain
proc scan_domains { } {
  set domains {}
  foreach item $::env(SCAN_CHAINS) {
    if { ![regexp {^(\w+):(\d+)-(\d+)$} $item -> clock first last] } {
      utl::error FLW 901 "SCAN_CHAINS entry '$item' is not CLOCK:FIRST-LAST"
    }
    lappend domains [list $clock $first $last]
  }
  return $domains
}

# First stage of an egs_sync synchroniser
proc is_sync_first_stage { name } {
  regexp {(^|\.)u_\w*sync\.meta(\y|_reg)} $name
}
