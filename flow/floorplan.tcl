source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/floorplan
file mkdir $stage_dir

# NETLIST AND CONSTRAINTS
flow::read_physical
flow::read_timing slow
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
set_dont_use $dont_use_cells
flow::read_constraints $func_sdc
flow::check_constrained $stage_dir/check_setup.rpt

# FLOORPLAN OF REVISION A
# A later revision takes outline, rows, tracks, blockages, macros and pins from the DEF of revision A's floorplan stage.
# The reader matches cells and nets by name, and these differ between netlists, so it gets a copy with the macros alone.
if {[info exists ::env(FLOORPLAN_DEF)] && $::env(FLOORPLAN_DEF) ne ""} {
  set channel [open $::env(FLOORPLAN_DEF)]
  set text [read $channel]
  close $channel
  set components_start [string first "\nCOMPONENTS " $text]
  set components_end [string first "\nEND COMPONENTS" $text]
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  if {$components_start < 0 || $components_end < 0 || $nets_start < $components_end || $nets_end < 0} {
    flow::fail "$::env(FLOORPLAN_DEF) has no COMPONENTS and NETS sections"
  }
  set source_macros {}
  set statements {}
  set body [string range $text [string first "\n" $text [expr {$components_start + 1}]] $components_end]
  foreach statement [split $body ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master] && $master in $macro_masters} {
      lappend source_macros $name
      lappend statements "    [string trim $statement] ;"
    }
  }
  set copy_file $stage_dir/floorplan_source.def
  set channel [open $copy_file w]
  puts -nonewline $channel [string range $text 0 $components_start]
  puts $channel "COMPONENTS [llength $statements] ;"
  puts $channel [join $statements \n]
  puts -nonewline $channel [string range $text [expr {$components_end + 1}] $nets_start]
  puts -nonewline $channel [string range $text [expr {$nets_end + [string length "\nEND NETS\n"]}] end]
  close $channel
  read_def -floorplan_initialize $copy_file

  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
  }
  if {[lsort $macros] ne [lsort $source_macros]} {
    flow::fail "the macros of the netlist and of $::env(FLOORPLAN_DEF) differ"
  }
  # DEF knows no FIRM, so the status that revision A's floorplan stage gives its macros is set again here.
  foreach name $macros {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { flow::fail "macro $name is not placed" }
    $inst setPlacementStatus FIRM
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { flow::fail "port [$bterm getName] has no pin" }
  }
  puts [format "floorplan of %s: %d rows, %d blockages, %d obstructions, %d macros, %d pins" [file tail $::env(FLOORPLAN_DEF)] \
    [llength [$block getRows]] [llength [$block getBlockages]] [llength [$block getObstructions]] [llength $macros] [llength [$block getBTerms]]]
  flow::save floorplan
  exit
}

# OUTLINE
set sites [expr {int(($die_width - 2 * $core_margin_x) / $site_width + 1e-6)}]
set rows [expr {int(($die_height - 2 * $core_margin_y) / $row_height + 1e-6)}]
initialize_floorplan -site CoreSite -sites $sites -rows $rows -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
puts [format "outline %.2f x %.2f um, %d rows of %d sites" $die_width $die_height $rows $sites]

# TRACKS
# Tracks follow the site width and the technology pitches; the platform's own file has x and y swapped.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NOTCH
# An outline with a notch in its northeast corner (notch_width and notch_height above zero) gets a hard placement
# blockage and a routing blockage on every layer there. A plain rectangle (both zero) gets neither.
set has_notch [expr {$notch_width > 0 && $notch_height > 0}]
set row_cuts {}
if {$has_notch} {
  set notch [list [expr {$die_width - $notch_width}] [expr {$die_height - $notch_height}] $die_width $die_height]
  create_blockage -region $notch
  foreach layer $routing_layers {
    create_obstruction -region $notch -layer $layer
  }
  # Rows end one row short of the notch, because a rail on its edge gets no via up to the straps, which the notch cuts.
  set row_cuts [list [list [lindex $notch 0] [expr {[lindex $notch 1] - $row_height}] $die_width $die_height]]
} elseif {$notch_width != 0 || $notch_height != 0} {
  flow::fail "a notch of $notch_width x $notch_height um is neither a notch nor none"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach {group query} $macro_groups {
  lassign $query master pattern
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found [$inst getName] }
  }
  set banks($group) [lsort -dictionary $found]
}

proc snap {value step origin} { expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step} }

# The east stack hangs from the notch (or, with no notch, from the north core edge) and is then lowered by whole rows
# onto the south core edge, so that no cells sit between F1 and the die edge, where they could reach the proposal pins
# only up the narrow strip east of F1.
proc stack_bottom {stack top} {
  global banks block dbu row_height core_bottom back_gap channel_width
  set cursor $top
  foreach {group bank orient channel} $stack {
    set master [[$block findInst [lindex $banks($group) $bank]] getMaster]
    set y [snap [expr {$cursor - [$master getHeight] / double($dbu)}] $row_height $core_bottom]
    set cursor [expr {$y - ($channel eq "-" ? $back_gap : $channel_width($channel))}]
  }
  return $y
}
set east_top [expr {$has_notch ? $die_height - $notch_height - $macro_halo : $core_top - $macro_halo}]
set east_drop [expr {floor(([stack_bottom $east_stack $east_top] - $core_bottom - $macro_halo) / $row_height + 1e-9) * $row_height}]
set east_top [expr {$east_top - $east_drop}]

set placed {}
foreach {stack_name stack top x_side} [list \
    west $west_stack [expr {$core_top - $macro_halo}] left \
    east $east_stack $east_top right] {
  set cursor $top
  foreach {group bank orient channel} $stack {
    set name [lindex $banks($group) $bank]
    if {$name eq ""} { flow::fail "no macro for $group bank $bank" }
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [snap [expr {$cursor - $height}] $row_height $core_bottom]
    if {$x_side eq "left"} {
      set x [snap [expr {$core_left + $macro_halo}] $site_width 0]
    } else {
      set x [snap [expr {$core_right - $macro_halo - $east_gap - $width}] $site_width 0]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    lappend placed [list $name $group $bank $orient $x $y $width $height]
    set cursor [expr {$y - ($channel eq "-" ? $back_gap : $channel_width($channel))}]
    if {$channel ne "-"} { set channel_below($channel) [list $y [expr {$y - $channel_width($channel)}]] }
  }
  if {$cursor + ($channel eq "-" ? $back_gap : 0) < $core_bottom + ($channel eq "-" ? $macro_halo : 0)} {
    flow::fail "$stack_name stack needs [expr {$core_bottom - $cursor}] um more height"
  }
}
foreach {group names} [array get banks] {
  foreach name $names {
    if {[lsearch -exact -index 0 $placed $name] < 0} { flow::fail "macro $name of group $group has no place in a stack" }
  }
}
foreach inst $macros {
  if {[lsearch -exact -index 0 $placed [$inst getName]] < 0} { flow::fail "macro [$inst getName] belongs to no group" }
}

# HALOS AND CHANNEL KEEP-OUTS
foreach entry $placed {
  lassign $entry name group bank orient x y width height
  create_blockage -region [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
    [expr {$x + $width + $macro_halo}] [expr {$y + $height + $macro_halo}]]
  set reach [expr {$macro_halo + $channel_keepout}]
  if {$orient eq "R0"} {
    set edge [list [expr {$y - $reach}] $y]
  } else {
    set edge [list [expr {$y + $height}] [expr {$y + $height + $reach}]]
  }
  if {$channel_keepout > 0} {
    set keepout [list [expr {$x - $macro_halo}] [lindex $edge 0] [expr {$x + $width + $macro_halo}] [lindex $edge 1]]
    create_blockage -region $keepout
    lappend row_cuts $keepout
  }
}

# ROWS
# cut_rows only sees macros, so the notch and the keep-outs are cut from the rows here.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
foreach cut $row_cuts {
  lassign [lmap value $cut { expr {round($value * $dbu)} }] cut_left cut_bottom cut_right cut_top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $cut_top || [$box yMax] <= $cut_bottom || [$box xMin] >= $cut_right || [$box xMax] <= $cut_left} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set pieces [list [list [$box xMin] [expr {$cut_left - ($cut_left - [$box xMin]) % $step}]] \
                     [list [expr {$cut_right + (($step - ($cut_right - [$box xMin]) % $step) % $step)}] [$box xMax]]]
    set part 0
    foreach piece $pieces {
      lassign $piece from to
      set count [expr {($to - $from) / $step}]
      if {$count * $step < $row_min_width * $dbu} continue
      odb::dbRow_create $block ${name}_[incr part] $site $from [$box yMin] $orient HORIZONTAL $count $step
    }
  }
}

# PINS
set assigned {}
foreach {interface edge anchor patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  lassign $anchor kind first last
  if {$kind eq "channel"} {
    lassign $channel_below($first) upper lower
    set range "$lower-$upper"
  } else {
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    set range "[expr {$first * $length}]-[expr {$last * $length}]"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$range
  set assigned [concat $assigned $names]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $assigned [$bterm getName]] < 0} { flow::fail "port [$bterm getName] belongs to no pin group" }
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

# MACRO CHECKS
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach entry $placed {
  lassign $entry name group bank orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} { flow::fail "macro $name is off the manufacturing grid" }
  }
  if {[$inst getOrient] ne $orient} { flow::fail "macro $name is [$inst getOrient], planned $orient" }
  if {[$box xMin] < $core_left * $dbu || [$box yMin] < $core_bottom * $dbu ||
      [$box xMax] > $core_right * $dbu || [$box yMax] > $core_top * $dbu} { flow::fail "macro $name leaves the core" }
  if {$has_notch && [$box xMax] > [lindex $notch 0] * $dbu && [$box yMax] > [lindex $notch 1] * $dbu} { flow::fail "macro $name enters the notch" }
  foreach other $placed {
    set other_name [lindex $other 0]
    if {$other_name eq $name} continue
    set other_box [[$block findInst $other_name] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { flow::fail "macros $name and $other_name overlap" }
  }
  $inst setPlacementStatus FIRM
  puts [format "macro %-3s %s %-2s at %9.2f %9.2f  %s" $group $bank $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $name]
}

flow::save floorplan
