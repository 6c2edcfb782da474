# ============================================================================
# unit_picture.tcl   Routed layout picture coloured by unit
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(VIEW_STAGE).def

set block [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------

# Gates are named by synthesis, not by unit, so each cell takes the unit
# that the cells table gives it on the netlist of the same stage.
set unit_of [dict create]
set handle [open $::env(UNIT_LIST)]
while { [gets $handle line] >= 0 } {
  lassign [split $line] name master unit
  dict set unit_of $name $unit
}
close $handle

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The eight highlight groups have fixed colours, listed here in group
# order. Clock gates, scan cells and the buffers added by layout belong to
# no group. They are drawn grey where the scale shows single cells.
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

# Group, legend and the unit keys of the cells table
set groups [dict create \
  egs_top {
    0 "Crossbar"                          {crossbar}
    6 "Request queues"                    {queues}
    5 "Arbiters, free lists, allocator"   {arbiters freelists allocator}
    2 "West slices"                       {west}
    3 "East queues, output registers"     {east edge}
    4 "AHB-Lite slave, bridge, registers" {bridge}
    1 "TAP"                               {tap}
    7 "BIST"                              {bist}
  } \
  egs_port {
    5 "Calendar buckets"                  {buckets}
    1 "Heads, picker, credit"             {levels credit}
    2 "Hash, counters, banks, aging"      {hash counter aging}
    3 "Classifier"                        {classify}
    7 "Ingress, append queue"             {ingress append}
    0 "Pool interface"                    {requests alloc}
    4 "Registers, statistics"             {regs}
    6 "BIST"                              {bist}
  }]

# Partitions are left as outlines and named.
set labelled [dict create egs_top {u_port*} egs_port {}]

# ----------------------------------------------------------------------------
# Highlights
# ----------------------------------------------------------------------------

set group_of [dict create]
foreach {group label units} [dict get $groups $design] {
  foreach unit $units {
    dict set group_of $unit $group
  }
}

set members [dict create]
set found [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set found $name 1
  if { ![dict exists $unit_of $name] } {
    continue
  }
  set unit [dict get $unit_of $name]
  if { [dict exists $group_of $unit] } {
    gui::highlight_inst [$inst getName] [dict get $group_of $unit]
    dict incr members $unit
  }
}

# A list from another netlist would colour the wrong cells.
set missing 0
dict for {name unit} $unit_of {
  if { ![dict exists $found $name] } {
    incr missing
  }
}
if { $missing > 0 } {
  utl::error FLW 990 "$missing instances of $::env(UNIT_LIST) are not in $::env(VIEW_STAGE).def"
}

foreach {group label units} [dict get $groups $design] {
  foreach unit $units {
    if { ![dict exists $members $unit] } {
      utl::error FLW 991 "unit $unit of '$label' has no instance in $design"
    }
    utl::info FLW 992 [format "%-10s %6d instances in group %d, %s" $unit [dict get $members $unit] \
      $group $label]
  }
}

# ----------------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set scale [expr { $die_width / $::env(PICTURE_WIDTH) }]
set text_colour #d0d0d0

foreach pattern [dict get $labelled $design] {
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      gui::add_label [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
        [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] [$inst getName] center $text_colour 10
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 993 "$pattern matches no instance of $design"
  }
}

# Two columns of four entries below the die, spaced in pixels
set line [expr { 14 * $scale }]
set column [expr { $die_width / 2 }]
set entry 0
foreach {group label units} [dict get $groups $design] {
  set x [expr { 8 * $scale + ($entry / 4) * $column }]
  set y [expr { -($entry % 4 + 1) * $line }]
  gui::add_label $x $y "\u25a0" "left center" [lindex $colours $group] 10
  gui::add_label [expr { $x + 12 * $scale }] $y $label "left center" $text_colour 10
  incr entry
}
set legend_height [expr { 5 * $line }]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Wires, straps, pins and physical cells hide the units at this scale.
set options {}
foreach control {Layers/* Nets/* Instances/Physical/* Misc/Instances/* Misc/Regions} {
  lappend options -display_option [list $control false]
}

save_image {*}$options -area [list 0 -$legend_height $die_width $die_height] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)

# A palette of its own keeps the small units' colours, which a plain cut
# to a few colours merges with their neighbours'. Each colour also comes at
# the 40% of a highlighted block's fill.
set palette {#000000 #505050 #808080 #d0d0d0}
foreach colour $colours {
  scan $colour "#%2x%2x%2x" red green blue
  lappend palette $colour [format "#%02x%02x%02x" \
    [expr { $red * 100 / 255 }] [expr { $green * 100 / 255 }] [expr { $blue * 100 / 255 }]]
}
set swatches {}
foreach colour $palette {
  lappend swatches xc:$colour
}
exec convert $::env(PICTURE_FILE) ( {*}$swatches +append -write mpr:palette +delete ) \
  +dither -remap mpr:palette -define png:exclude-chunks=date,time \
  -set comment "$design $::env(VIEW_STAGE) by unit, made by make unit-pictures" $::env(PICTURE_FILE)
