source flow/settings.tcl
set def_file $::env(CHECK_DEF)
set netlist_def [expr {[info exists ::env(CHECK_NETLIST_DEF)] ? $::env(CHECK_NETLIST_DEF) : $def_file}]
set faults 0
proc fault {message} {
  global faults
  puts "FAULT: $message"
  incr faults
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_of {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }
proc microns {box} {
  global dbu
  format "%.2f %.2f %.2f %.2f um" {*}[lmap value $box { expr {$value / double($dbu)} }]
}
proc layer_of {obstruction} {
  set layer [[$obstruction getBBox] getTechLayer]
  expr {$layer eq "NULL" ? "no layer" : [$layer getName]}
}

# Signal wires as the DEF's NETS section gives them: name, layer and the box of each segment.
# The database's wire objects give no shapes in this release, so the text is read.
proc routed_segments {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  if {$start < 0} { return {} }
  set stop [string first "\nEND NETS" $text $start]
  set segments {}
  foreach statement [split [string range $text $start $stop] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    foreach {whole layer points} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)((?:\s+(?:\([^)]*\)|(?!NEW\s)[A-Za-z]\S*|[0-9]+))*)} $statement] {
      set x ""
      set y ""
      foreach point [regexp -all -inline {\([^)]*\)} $points] {
        # A patch's RECT ( dx1 dy1 dx2 dy2 ) is an offset from the point before it, not a point.
        if {[llength [string trim $point "()"]] > 3} continue
        lassign [string trim $point "()"] px py
        if {$px eq "*"} { set px $x }
        if {$py eq "*"} { set py $y }
        if {$x ne ""} {
          lappend segments [list $name $layer [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]]
        } else {
          lappend segments [list $name $layer [list $px $py $px $py]]
        }
        set x $px
        set y $py
      }
    }
  }
  return $segments
}
proc plain {name} { string map {\\ {}} $name }
proc first_stage {name} {
  foreach pattern $::scan_sync_first_stage { if {[string match $pattern [plain $name]]} { return 1 } }
  return 0
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters { read_lef $sram_dir/lef/$master.lef }
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set notch [list [expr {$die_right - round($notch_width * $dbu)}] [expr {$die_top - round($notch_height * $dbu)}] $die_right $die_top]
puts "check_floorplan: [file tail $def_file], die [expr {$die_right / double($dbu)}] x [expr {$die_top / double($dbu)}] um"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set planned {}
foreach stack [list $west_stack $east_stack] {
  foreach {group bank orient channel} $stack { dict set planned $group $bank $orient }
}
set expected 0
foreach {group query} $macro_groups {
  lassign $query master pattern
  set names {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend names [$inst getName] }
  }
  set names [lsort -dictionary $names]
  set banks [dict get $planned $group]
  if {[llength $names] != [dict size $banks]} { fault "group $group has [llength $names] macros, the plan [dict size $banks]" }
  incr expected [dict size $banks]
  foreach name $names bank [lsearch -all $names *] {
    if {$name eq "" || ![dict exists $banks $bank]} continue
    set inst [$block findInst $name]
    if {[$inst getOrient] ne [dict get $banks $bank]} { fault "macro $name is [$inst getOrient], planned [dict get $banks $bank]" }
    if {[$inst getOrient] ni {R0 MX}} { fault "macro $name is turned ([$inst getOrient])" }
    set place($group,$bank) [box_of [$inst getBBox]]
  }
}
if {[llength $macros] != $expected} { fault "[llength $macros] macros in the layout, the plan has $expected" }

# UTILIZATION
# Placeable core: rows less any hard blockage or macro halo on them, so halos, keep-outs, the notch and slivers count as blocked.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend blocked [box_of [$blockage getBBox]] }
}
set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set blocked [concat $blocked $halo_boxes]
set placeable 0.0
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  lassign $box row_left row_bottom row_right row_top
  set spans {}
  foreach cut $blocked {
    if {[overlaps $box $cut]} { lappend spans [list [expr {max($row_left, [lindex $cut 0])}] [expr {min($row_right, [lindex $cut 2])}]] }
  }
  set covered 0
  set reach $row_left
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$to <= $reach} continue
    set covered [expr {$covered + $to - max($from, $reach)}]
    set reach $to
  }
  set placeable [expr {$placeable + double($row_right - $row_left - $covered) * ($row_top - $row_bottom) / $dbu / $dbu}]
}
proc cell_area {def_file} {
  global db dbu
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set start [string first "\nCOMPONENTS " $text]
  set stop [string first "\nEND COMPONENTS" $text]
  set area 0.0
  foreach {whole master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $stop]] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "unknown master $master in $def_file" }
    if {[$cell isBlock] || [$cell getType] ne "CORE"} continue
    set area [expr {$area + [$cell getWidth] * double([$cell getHeight]) / $dbu / $dbu}]
  }
  return $area
}
set netlist_area [cell_area $netlist_def]
set placed_area [cell_area $def_file]
set utilization [expr {$netlist_area / $placeable}]
puts [format "placeable core %.0f um2, scan-inserted netlist %.0f um2, utilization %.1f%% (placed cells %.0f um2, %.1f%%)" \
  $placeable $netlist_area [expr {100 * $utilization}] $placed_area [expr {100 * $placed_area / $placeable}]]
if {$utilization > $utilization_max} { fault [format "utilization %.1f%% is over %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]] }

# BLOCKAGES
proc covers_nothing {box} {
  lassign $box x0 y0 x1 y1
  expr {$x1 <= $x0 || $y1 <= $y0 || ![overlaps $box $::die]}
}
# The placeable core counts hard blockages alone, so a soft or partial one is refused rather than left out of it.
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  if {[covers_nothing $box]} { fault "placement blockage at [microns $box] covers nothing"; continue }
  if {[$blockage isSoft]} {
    fault "soft placement blockage at [microns $box]"
  } elseif {[$blockage getMaxDensity] > 0} {
    fault [format "partial placement blockage at %s, at most %.0f%% full" [microns $box] [$blockage getMaxDensity]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [box_of [$obstruction getBBox]]
  if {[covers_nothing $box]} { fault "routing blockage at [microns $box] on [layer_of $obstruction] covers nothing" }
}

# NOTCH
set has_notch [expr {$notch_width > 0 && $notch_height > 0}]
if {$has_notch} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "UNPLACED" && [overlaps [box_of [$inst getBBox]] $notch]} { fault "instance [$inst getName] lies in the notch" }
  }
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    if {![$blockage isSoft] && [lindex $box 0] <= [lindex $notch 0] && [lindex $box 1] <= [lindex $notch 1] &&
        [lindex $box 2] >= [lindex $notch 2] && [lindex $box 3] >= [lindex $notch 3]} { set hard 1 }
  }
  if {!$hard} { fault "the notch has no hard placement blockage" }
  foreach layer $routing_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [box_of [$obstruction getBBox]]
      if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq $layer &&
          [lindex $box 0] <= [lindex $notch 0] && [lindex $box 1] <= [lindex $notch 1] &&
          [lindex $box 2] >= [lindex $notch 2] && [lindex $box 3] >= [lindex $notch 3]} { set covered 1 }
    }
    if {!$covered} { fault "the notch has no routing blockage on $layer" }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlaps [box_of $sbox] $notch]} { fault "supply shape of [$net getName] in the notch at [box_of $sbox]"; break }
      }
    }
  }
  foreach segment [routed_segments $def_file] {
    lassign $segment name layer box
    if {[overlaps $box $notch]} { fault "wire of $name on $layer in the notch at $box" }
  }
} elseif {$notch_width != 0 || $notch_height != 0} {
  fault "a notch of $notch_width x $notch_height um is neither a notch nor none"
} else {
  # Halos alone, no routing blockage
  # The floorplan cuts the rows under every halo, so a halo is exempt from the row test that other blockages must pass.
  set row_boxes [lmap row [$block getRows] { box_of [$row getBBox] }]
  set halo_counts [lrepeat [llength $macros] 0]
  foreach blockage [$block getBlockages] {
    set box [box_of [$blockage getBBox]]
    if {[covers_nothing $box]} continue
    set hard [expr {![$blockage isSoft] && [$blockage getMaxDensity] == 0}]
    set matched -1
    foreach halo_box $halo_boxes index [lsearch -all $halo_boxes *] {
      if {[tcl::mathfunc::max {*}[lmap a $box b $halo_box { expr {abs($a - $b)} }]] <= 1} { set matched $index; break }
    }
    if {$matched >= 0} {
      if {$hard} { lset halo_counts $matched [expr {[lindex $halo_counts $matched] + 1}] }
      continue
    }
    set on_row 0
    foreach row_box $row_boxes { if {[overlaps $box $row_box]} { set on_row 1; break } }
    if {!$on_row} {
      fault "placement blockage at [microns $box] lies on no row and covers nothing"
    } elseif {$hard} {
      fault "hard placement blockage at [microns $box] is no macro halo"
    }
  }
  foreach inst $macros halo_box $halo_boxes count $halo_counts {
    if {$count == 0} {
      fault "macro [$inst getName] has no hard placement blockage on its halo at [microns $halo_box]"
    } elseif {$count > 1} {
      fault "macro [$inst getName] has $count hard placement blockages on its halo"
    }
  }
  foreach obstruction [$block getObstructions] {
    fault "routing blockage at [microns [box_of [$obstruction getBBox]]] on [layer_of $obstruction] in an outline with no notch"
  }
}

# CELLS IN HALOS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [box_of [$inst getBBox]]
  foreach macro $macros halo_box $halo_boxes {
    if {[overlaps $box $halo_box]} { fault "cell [$inst getName] lies in the halo of macro [$macro getName]"; break }
  }
}

# ROUTING LAYERS
set top_signal [[[$db getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach segment [routed_segments $def_file] {
  lassign $segment name layer box
  set level [[[$db getTech] findLayer $layer] getRoutingLevel]
  if {$level > $top_signal} { fault "net $name is routed on $layer" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { fault "supply [$net getName] uses TopMetal2"; break }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set special [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$special && $level > $top_signal) || [[$box getTechLayer] getName] eq "TopMetal2"} {
        fault "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# PIN SIDES
proc channel_span {name} {
  global west_stack east_stack place
  foreach stack [list $west_stack $east_stack] {
    set previous {}
    foreach {group bank orient channel} $stack {
      if {[llength $previous] && [lindex $previous 3] eq $name} {
        return [list [lindex $place($group,$bank) 3] [lindex $place([lindex $previous 0],[lindex $previous 1]) 1]]
      }
      set previous [list $group $bank $orient $channel]
    }
  }
  error "no channel $name"
}
foreach {interface edge anchor patterns} $pin_groups {
  lassign $anchor kind first last
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
    if {!$matched} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { fault "port [$bterm getName] has no pin"; continue }
    lassign [box_of [lindex [[lindex $bpins 0] getBoxes] 0]] x0 y0 x1 y1
    set side [expr {$x0 <= $die_left ? "left" : $x1 >= $die_right ? "right" : $y0 <= $die_bottom ? "bottom" : $y1 >= $die_top ? "top" : "inside"}]
    if {$side ne $edge} { fault "$interface port [$bterm getName] is on the $side edge, planned $edge"; continue }
    if {$kind eq "channel"} {
      lassign [channel_span $first] low high
      if {$y0 < $low || $y1 > $high} { fault "$interface port [$bterm getName] leaves the $first channel" }
    } else {
      set length [expr {$edge in {left right} ? $die_top : $die_right}]
      set at [expr {$edge in {left right} ? $y0 : $x0}]
      if {$at < $first * $length - $dbu || $at > $last * $length + $dbu} { fault "$interface port [$bterm getName] leaves its stretch of the $edge edge" }
    }
  }
}

# SCAN CHAINS
set scan_masters [dict values $scan_flop_map]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match $spare_pattern [$inst getName]]} { incr scan_flops }
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { lappend inputs $iterm } }
      if {[llength $inputs] != 1} { return "" }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return ""
}
# Repair may buffer the scan nets, so a chain link is followed through single-input cells.
proc reach {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set inputs 0
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
      }
      if {$inputs == 1 && $output ne "" && [lsearch -exact $nets $output] < 0} { lappend nets $output }
    }
  }
  return $nets
}
set chained 0
foreach {domain numbers} $scan_chains {
  set lengths {}
  foreach number $numbers {
    set port [$block findBTerm "$scan_in_port\[$number\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fault "chain $number has no scan input"; continue }
    set nets [reach [$port getNet]]
    set length 0
    set last ""
    while {$length <= $scan_flops} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
        }
      }
      if {[llength $next] > 1} { fault "chain $number forks after [expr {$last eq "" ? "its input" : [$last getName]}]" }
      if {![llength $next]} break
      set last [lindex $next 0]
      incr length
      if {[clock_port $last] ne $domain} { fault "chain $number holds [$last getName] of clock [clock_port $last]" }
      set q [[$last findITerm Q] getNet]
      if {$q eq "NULL"} break
      set nets [reach $q]
    }
    set out [$block findBTerm "$scan_out_port\[$number\]"]
    if {$out eq "NULL" || [lsearch -exact $nets [$out getNet]] < 0} { fault "chain $number does not reach $scan_out_port\[$number\]" }
    if {$last ne "" && [first_stage [$last getName]]} { fault "chain $number ends on the synchronizer stage [$last getName]" }
    lappend lengths $length
    incr chained $length
  }
  puts "scan chains on $domain: $lengths"
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fault "chains on $domain are unbalanced: $lengths" }
}
if {$chained != $scan_flops} { fault "$chained of $scan_flops scan flops are on a chain" }

# SPARE CELLS
# Every planned group is there with its mix, each spare input is driven by a tie cell of its own group, outputs are
# open, no spare lies under a macro halo, in the notch or in a channel mouth, every group lies in its spare region, and
# no spare flop is on a chain.
set planned_mix {}
set planned_inputs 0
foreach {kind master_name count} $spare_mix {
  dict incr planned_mix $master_name $count
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr planned_inputs $count }
  }
}
dict incr planned_mix $spare_tie_cell [expr {($planned_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set spare_groups {}
set spare_count 0
set spare_area 0.0
set mix_total {}
# A metal-only change lists the spares that it uses; their inputs are then driven by the change and their outputs used.
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
  set channel [open $::env(CHECK_USED_SPARES)]
  set used_spares [lsort -unique [split [string trim [read $channel]]]]
  close $channel
  if {![llength $used_spares]} { fault "the list of used spares $::env(CHECK_USED_SPARES) is empty" }
}
set used_seen 0
set tied_inputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name]} continue
  if {![regexp {^spare_(g[0-9]+)_} $name -> group]} { fault "spare $name names no group"; continue }
  set master [$inst getMaster]
  dict lappend spare_groups $group $inst
  dict incr mix_total [$master getName]
  incr spare_count
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} { fault "spare $name is [$inst getPlacementStatus], not fixed" }
  set box [box_of [$inst getBBox]]
  if {[overlaps $box $notch]} { fault "spare $name lies in the notch" }
  foreach cut $blocked {
    if {[overlaps $box $cut]} { fault "spare $name lies in a placement blockage or macro halo"; break }
  }
  if {$name in $used_spares} {
    incr used_seen
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { fault "used spare pin $name/[$mterm getName] is not connected" }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} { fault "spare input $name/[$mterm getName] floats"; continue }
      lappend tied_inputs $iterm
      set drivers [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
      if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getMaster] ne [$db findMaster $spare_tie_cell] ||
          ![string match spare_${group}_* [[[lindex $drivers 0] getInst] getName]]} {
        fault "spare input $name/[$mterm getName] is not tied by a tie cell of group $group"
      }
    } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$master getName] ne $spare_tie_cell} {
      fault "spare output $name/[$mterm getName] drives [$net getName]"
    }
  }
}
if {$used_seen != [llength $used_spares]} { fault "[llength $used_spares] spares listed as used, $used_seen of them found" }
if {[llength $used_spares]} { puts "spare cells used by the change: $used_seen" }
set expected_groups [expr {$spare_columns * $spare_rows}]
if {[info exists spare_northeast]} { incr expected_groups [expr {[lindex $spare_northeast 0] * [lindex $spare_northeast 1]}] }
for {set index 0} {$index < $expected_groups} {incr index} {
  set group [format g%02d $index]
  if {![dict exists $spare_groups $group]} { fault "spare group $group is missing"; continue }
  set mix {}
  foreach inst [dict get $spare_groups $group] { dict incr mix [[$inst getMaster] getName] }
  foreach master_name [lsort -unique [concat [dict keys $mix] [dict keys $planned_mix]]] {
    set have [expr {[dict exists $mix $master_name] ? [dict get $mix $master_name] : 0}]
    set want [expr {[dict exists $planned_mix $master_name] ? [dict get $planned_mix $master_name] : 0}]
    if {$have != $want} { fault "spare group $group has $have $master_name, the plan $want" }
  }
}
if {[dict size $spare_groups] != $expected_groups} { fault "[dict size $spare_groups] spare groups, the plan has $expected_groups" }

# Channel mouths: the part of the band within spare_mouth_depth of a channel between two stacked macros.
set band_left 0
set band_right $die_right
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$x1 < $die_right / 2} { set band_left [expr {max($band_left, $x1 + $halo)}] } else { set band_right [expr {min($band_right, $x0 - $halo)}] }
}
set depth [expr {round($spare_mouth_depth * $dbu)}]
set mouths {}
foreach stack [list $west_stack $east_stack] {
  set previous {}
  foreach {group bank orient channel} $stack {
    if {[llength $previous] && [lindex $previous 3] ne "-"} {
      set upper $place([lindex $previous 0],[lindex $previous 1])
      set lower $place($group,$bank)
      set span [list [lindex $lower 3] [lindex $upper 1]]
      if {[lindex $lower 2] < $die_right / 2} {
        lappend mouths [list [expr {min([lindex $lower 2], [lindex $upper 2])}] [lindex $span 0] [expr {$band_left + $depth}] [lindex $span 1]]
      } else {
        lappend mouths [list [expr {$band_right - $depth}] [lindex $span 0] [expr {max([lindex $lower 0], [lindex $upper 0])}] [lindex $span 1]]
      }
    }
    set previous [list $group $bank $orient $channel]
  }
}

# Regions as the spare stage takes them: the band over the rows' height and, with spare_northeast, the corner east of
# the band from the east stack's halo up to the top row.
set band_bottom $die_top
set band_top $die_bottom
set core_east $die_left
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] row_left row_bottom row_right row_top
  set band_bottom [expr {min($band_bottom, $row_bottom)}]
  set band_top [expr {max($band_top, $row_top)}]
  set core_east [expr {max($core_east, $row_right)}]
}
set regions [list [list $band_left $band_bottom $band_right $band_top]]
set region_text "the band"
if {[info exists spare_northeast]} {
  set northeast_bottom 0
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 >= $band_right} { set northeast_bottom [expr {max($northeast_bottom, $y1 + $halo)}] }
  }
  if {!$northeast_bottom} { fault "no east stack below the northeast corner" }
  lappend regions [list $band_right $northeast_bottom $core_east $band_top]
  set region_text "the band and the northeast corner"
}
proc in_regions {box} {
  lassign $box x0 y0 x1 y1
  foreach region $::regions {
    lassign $region left bottom right top
    if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} { return 1 }
  }
  return 0
}
set centres {}
dict for {group insts} $spare_groups {
  set box {}
  foreach inst $insts {
    set cell [box_of [$inst getBBox]]
    if {![llength $box]} { set box $cell }
    set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
                  [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
  }
  foreach mouth $mouths {
    if {[overlaps $box $mouth]} { fault "spare group $group lies in a channel mouth" }
  }
  if {![in_regions $box]} { fault "spare group $group at [microns $box] lies outside $region_text" }
  lappend centres [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
}

# Largest distance to the nearest group, over points 10 um apart on the placeable rows, over the band alone, and over
# the spare regions. The grid stops short of the east ends of the rows and of the region corners, so with a distance
# bound these points are measured too. They count for the bound alone, to keep the band figures comparable with
# revision A's.
set step [expr {10 * $dbu}]
set samples {}
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] row_left row_bottom row_right row_top
  set y [expr {($row_bottom + $row_top) / 2.0}]
  for {set x $row_left} {$x <= $row_right} {incr x $step} { lappend samples [list $x $y 0] }
  if {[info exists spare_distance_max]} { lappend samples [list $row_right $y 1] }
}
if {[info exists spare_distance_max]} {
  foreach region $regions {
    lassign $region left bottom right top
    lappend samples [list $left $bottom 1] [list $right $bottom 1] [list $left $top 1] [list $right $top 1]
  }
}
set farthest 0.0
set farthest_band 0.0
set farthest_regions 0.0
set farthest_point {}
set region_points 0
if {[llength $centres]} {
  foreach sample $samples {
    lassign $sample x y edge
    set point [list $x $y $x $y]
    set free 1
    foreach cut $blocked { if {[overlaps $point $cut]} { set free 0; break } }
    if {!$free} continue
    set nearest Inf
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {!$edge} {
      set farthest [expr {max($farthest, $nearest)}]
      if {$x >= $band_left && $x <= $band_right} { set farthest_band [expr {max($farthest_band, $nearest)}] }
    }
    if {![in_regions $point]} continue
    incr region_points
    if {$nearest > $farthest_regions} {
      set farthest_regions $nearest
      set farthest_point [list $x $y]
    }
  }
}
set mix_text [join [lmap {master_name count} [lsort -stride 2 -index 0 $mix_total] { string cat "$count $master_name" }] ", "]
puts [format "spare cells: %d groups, %d cells, %.0f um2 (%.2f%% of the placed cells); %s" [dict size $spare_groups] $spare_count \
  $spare_area [expr {$placed_area > 0 ? 100 * $spare_area / $placed_area : 0}] $mix_text]
puts [format "spare cells: nearest group at most %.0f um from a point of the band, %.0f um from any placeable point" \
  [expr {$farthest_band / $dbu}] [expr {$farthest / $dbu}]]
if {[info exists spare_distance_max]} {
  puts [format "spare cells: nearest group at most %.0f um from a point of %s, bound %.0f um" \
    [expr {$farthest_regions / $dbu}] $region_text $spare_distance_max]
  if {![llength $centres]} {
    fault "no spare group to measure the distance to"
  } elseif {!$region_points} {
    fault "no placeable point of $region_text to measure the spare distance from"
  } elseif {$farthest_regions > $spare_distance_max * $dbu} {
    fault [format "point %.2f %.2f um of %s is %.0f um from the nearest spare group, over the bound of %.0f um" \
      {*}[lmap value $farthest_point { expr {$value / double($dbu)} }] $region_text [expr {$farthest_regions / $dbu}] $spare_distance_max]
  }
}
puts [format "utilization with spares: %.1f%% (netlist %.0f um2 and spares %.0f um2 over %.0f um2)" \
  [expr {100 * ($netlist_area + $spare_area) / $placeable}] $netlist_area $spare_area $placeable]

# SPARE TIES
# With spare_tie_via_only (or CHECK_SPARE_VIAS=1 in the environment), every tied spare input that is not left by a Via1
# on its own Metal1 shape alone, with no Metal1 of its tie net on the pin, is listed, because a metal-only change that
# uses it must change Metal1. The router cannot always avoid that, so the list is a report; a tie net that is not
# routed or cannot be read is a fault.
set via_only [expr {([info exists spare_tie_via_only] && $spare_tie_via_only == 1) ||
                    ([info exists ::env(CHECK_SPARE_VIAS)] && $::env(CHECK_SPARE_VIAS) eq "1")}]
set pin_layer Metal1

# Tie net statements as words
proc tie_statements {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  if {$start < 0} { return {} }
  set stop [string first "\nEND NETS" $text $start]
  set statements {}
  foreach match [regexp -all -indices -inline -start $start {\n\s*-\s+spare_g[0-9]+_tie_net_[0-9]+\s} $text] {
    lassign $match from
    if {$stop >= 0 && $from > $stop} break
    set to [string first ";" $text $from]
    if {$to < 0 || ($stop >= 0 && $to > $stop)} { set to [expr {$stop < 0 ? [string length $text] : $stop}] }
    set words [regexp -all -inline {[()]|[^\s()]+} [string range $text $from [expr {$to - 1}]]]
    dict set statements [lindex $words 1] $words
  }
  return $statements
}

proc number {word} {
  if {![string is integer -strict $word]} { error "'$word' where a number was expected" }
  return $word
}
proc routing_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "'$name' where a routing layer was expected" }
  return $layer
}

# Routing of one tie net: whether it is routed, its shapes on the pin layer (label and box) and its vias up from the pin
# layer (name, position and pad boxes). A word that is not understood is an error, because a tie net must not be
# judged on part of its routing.
proc tie_routing {words} {
  global pin_layer
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set count [llength $words]
  set index 2
  while {[lindex $words $index] eq "("} {
    set close [lsearch -exact -start $index $words ")"]
    if {$close < 0} { error "a connection is not closed" }
    set index [expr {$close + 1}]
  }
  set routed 0
  set shapes {}
  set vias {}
  while {$index < $count} {
    if {[lindex $words $index] ne "+"} { error "'[lindex $words $index]' where an option was expected" }
    set keyword [lindex $words [incr index]]
    incr index
    if {$keyword in {USE SOURCE WEIGHT}} {
      incr index
      continue
    }
    if {$keyword ni {ROUTED FIXED COVER}} { error "the option + $keyword" }
    set routed 1
    set layer [lindex $words $index]
    incr index
    set half [expr {[[routing_layer $layer] getWidth] / 2}]
    set x ""
    set y ""
    while {$index < $count && [lindex $words $index] ne "+"} {
      set word [lindex $words $index]
      incr index
      switch -- $word {
        NEW {
          set layer [lindex $words $index]
          incr index
          set half [expr {[[routing_layer $layer] getWidth] / 2}]
          set x ""
          set y ""
        }
        ( {
          set close [lsearch -exact -start $index $words ")"]
          set values [lrange $words $index [expr {$close - 1}]]
          if {$close < 0 || [llength $values] ni {2 3}} { error "a point ( $values )" }
          set index [expr {$close + 1}]
          lassign $values px py pext
          if {$x eq "" && "*" in [list $px $py]} { error "a first point ( $values )" }
          if {$px eq "*"} { set px $x }
          if {$py eq "*"} { set py $y }
          number $px
          number $py
          set pext [expr {$pext eq "" ? $half : [number $pext]}]
          # A wire reaches past each end point by its extension, half its width unless the point gives one.
          if {$x ne "" && $layer eq $pin_layer} {
            if {$x != $px && $y != $py} { error "a diagonal wire ( $x $y ) ( $px $py )" }
            if {$y == $py} {
              lassign [lsort -integer -index 0 [list [list $x $ext] [list $px $pext]]] low high
              set box [list [expr {[lindex $low 0] - [lindex $low 1]}] [expr {$y - $half}] [expr {[lindex $high 0] + [lindex $high 1]}] [expr {$y + $half}]]
            } else {
              lassign [lsort -integer -index 0 [list [list $y $ext] [list $py $pext]]] low high
              set box [list [expr {$x - $half}] [expr {[lindex $low 0] - [lindex $low 1]}] [expr {$x + $half}] [expr {[lindex $high 0] + [lindex $high 1]}]]
            }
            lappend shapes [list "$pin_layer wire ( $x $y ) ( $px $py )" $box]
          }
          set x $px
          set y $py
          set ext $pext
        }
        RECT {
          if {$x eq "" || [lindex $words $index] ne "(" || [lindex $words [expr {$index + 5}]] ne ")"} {
            error "a patch RECT [lrange $words $index [expr {$index + 5}]]"
          }
          lassign [lmap value [lrange $words [expr {$index + 1}] [expr {$index + 4}]] { number $value }] dx0 dy0 dx1 dy1
          incr index 6
          if {$layer eq $pin_layer} {
            set box [list [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
            lappend shapes [list "$pin_layer patch ( [lrange $box 0 1] ) ( [lrange $box 2 3] )" $box]
          }
        }
        VIRTUAL {
          if {$x eq "" || [lindex $words $index] ne "(" || [lindex $words [expr {$index + 3}]] ne ")"} { error "a VIRTUAL point" }
          lassign [lrange $words [expr {$index + 1}] [expr {$index + 2}]] px py
          set x [number [expr {$px eq "*" ? $x : $px}]]
          set y [number [expr {$py eq "*" ? $y : $py}]]
          set ext $half
          incr index 4
        }
        MASK - STYLE - TAPERRULE {
          if {$word ne "TAPERRULE"} { number [lindex $words $index] }
          incr index
        }
        TAPER {}
        default {
          set via [$block findVia $word]
          if {$via eq "NULL"} { set via [$tech findVia $word] }
          if {$via eq "NULL"} { error "'$word', which is no via" }
          if {$x eq ""} { error "via $word before any point" }
          if {[lindex $words $index] in {N S E W FN FS FE FW}} {
            if {[lindex $words $index] ne "N"} { error "via $word turned [lindex $words $index]" }
            incr index
          }
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          if {$bottom eq $pin_layer} {
            set pads {}
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $pin_layer} {
                lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              }
            }
            lappend vias [list $word $x $y $pads]
          }
          # The path goes on from the via on its other layer.
          if {$layer eq $bottom} {
            set layer $top
          } elseif {$layer eq $top} {
            set layer $bottom
          } else {
            error "via $word on $layer"
          }
          set half [expr {[[routing_layer $layer] getWidth] / 2}]
          set ext $half
        }
      }
    }
  }
  return [list $routed $shapes $vias]
}

proc touching {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Pin shapes through the instance transform
proc pin_shapes {iterm layer} {
  set transform [[$iterm getInst] getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        set point [odb::new_Point $x $y]
        $transform apply $point
        lappend corners [$point getX] [$point getY]
      }
      lassign $corners x0 y0 x1 y1
      lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $boxes
}

if {$via_only} {
  set routings {}
  set unread {}
  set routed_nets {}
  set unrouted_nets {}
  dict for {net_name words} [tie_statements $def_file] {
    if {[catch {tie_routing $words} routing]} {
      fault "the NETS statement of $net_name cannot be read: $routing"
      lappend unread $net_name
      continue
    }
    dict set routings $net_name $routing
    if {[lindex $routing 0]} { lappend routed_nets $net_name } else { lappend unrouted_nets $net_name }
  }
  if {[dict size $routings] && ![llength $routed_nets]} {
    puts "spare ties: not routed, not judged"
  } else {
    if {[llength $unrouted_nets] == 1} {
      fault "tie net [lindex $unrouted_nets 0] is not routed, although other tie nets are ([llength $routed_nets] of [dict size $routings] routed)"
    } elseif {[llength $unrouted_nets]} {
      fault "tie nets [lindex $unrouted_nets 0] and [expr {[llength $unrouted_nets] - 1}] more are not routed, although other tie nets are ([llength $routed_nets] of [dict size $routings] routed)"
    }
    set clean 0
    foreach iterm $tied_inputs {
      set input "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set net_name [[$iterm getNet] getName]
      if {$net_name in $unread} continue
      if {![dict exists $routings $net_name]} { fault "spare input $input is on $net_name, which is no tie net of the DEF"; continue }
      lassign [dict get $routings $net_name] routed shapes vias
      if {!$routed} continue
      set pins [pin_shapes $iterm $pin_layer]
      if {![llength $pins]} { fault "spare input $input has no $pin_layer shape"; continue }

      # Vias on the pin, pads of the rest
      set on_pin 0
      set others {}
      foreach via $vias {
        lassign $via via_name x y pads
        set placed 0
        foreach pin $pins { if {[touching [list $x $y $x $y] $pin]} { set placed 1 } }
        if {$placed} {
          incr on_pin
        } else {
          foreach pad $pads { lappend others [list "$pin_layer pad of $via_name at ( $x $y )" $pad] }
        }
      }
      set leaving {}
      foreach shape [concat $shapes $others] {
        lassign $shape label box
        foreach pin $pins {
          if {[touching $box $pin]} { lappend leaving $label; break }
        }
      }

      set reasons {}
      if {!$on_pin} { lappend reasons "has no Via1 on its pin" }
      if {[llength $leaving] > 1} {
        lappend reasons "is left by [lindex $leaving 0] and [expr {[llength $leaving] - 1}] more $pin_layer shapes"
      } elseif {[llength $leaving]} {
        lappend reasons "is left by [lindex $leaving 0]"
      }
      if {[llength $reasons]} {
        puts "spare tie: spare input $input [join $reasons " and "]"
      } else {
        incr clean
      }
    }
    puts "spare ties: [llength $tied_inputs] inputs, $clean left by a via alone"
  }
}

if {$faults} {
  puts "check_floorplan: FAIL, $faults faults"
  exit 1
}
puts "check_floorplan: PASS"
