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
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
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

# NOTCH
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
# open, no spare lies under a macro halo, in the notch or in a channel mouth, and no spare flop is on a chain.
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
  lappend centres [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
}

# Largest distance to the nearest group, over points 10 um apart on the placeable rows, and over the band alone.
set step [expr {10 * $dbu}]
set farthest 0.0
set farthest_band 0.0
if {[llength $centres]} {
  foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] row_left row_bottom row_right row_top
    set y [expr {($row_bottom + $row_top) / 2.0}]
    for {set x $row_left} {$x <= $row_right} {incr x $step} {
      set point [list $x $y $x $y]
      set free 1
      foreach cut $blocked { if {[overlaps $point $cut]} { set free 0; break } }
      if {!$free} continue
      set nearest Inf
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $nearest} { set nearest $distance }
      }
      set farthest [expr {max($farthest, $nearest)}]
      if {$x >= $band_left && $x <= $band_right} { set farthest_band [expr {max($farthest_band, $nearest)}] }
    }
  }
}
set mix_text [join [lmap {master_name count} [lsort -stride 2 -index 0 $mix_total] { string cat "$count $master_name" }] ", "]
puts [format "spare cells: %d groups, %d cells, %.0f um2 (%.2f%% of the placed cells); %s" [dict size $spare_groups] $spare_count \
  $spare_area [expr {$placed_area > 0 ? 100 * $spare_area / $placed_area : 0}] $mix_text]
puts [format "spare cells: nearest group at most %.0f um from a point of the band, %.0f um from any placeable point" \
  [expr {$farthest_band / $dbu}] [expr {$farthest / $dbu}]]
puts [format "utilization with spares: %.1f%% (netlist %.0f um2 and spares %.0f um2 over %.0f um2)" \
  [expr {100 * ($netlist_area + $spare_area) / $placeable}] $netlist_area $spare_area $placeable]

if {$faults} {
  puts "check_floorplan: FAIL, $faults faults"
  exit 1
}
puts "check_floorplan: PASS"
