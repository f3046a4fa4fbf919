source flow/settings.tcl
source flow/util.tcl
set flow_dir $::env(FLOW_DIR)
set stage_dir $flow_dir/spares
file mkdir $stage_dir
flow::load pdn
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELL GROUPS
# Groups of spare cells for metal-only changes stand on a regular grid over the core band, between the halos of the west
# and the east stack, before global placement, so that the placer and every repair work round them. Each group's cells
# are FIRM (FIXED in DEF) on two neighbouring rows at the grid point, every input is tied low through tie cells of at most
# spare_tie_fanout loads, outputs stay open, and cells and tie nets are dont_touch.
lassign [flow::spare_band] band_left band_bottom band_right band_top
set spare_regions [list [list band $band_left $band_bottom $band_right $band_top $spare_columns $spare_rows]]
# An outline with no notch also takes groups in the northeast corner: the rows east of the band above the east stack's
# halo, to the core's east edge.
if {[info exists spare_northeast]} {
  lassign $spare_northeast ne_columns ne_rows
  set ne_bottom 0.0
  set core_east 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] / double($dbu) >= $band_right} {
      set ne_bottom [expr {max($ne_bottom, [$box yMax] / double($dbu) + $macro_halo)}]
    }
  }
  foreach row [$block getRows] { set core_east [expr {max($core_east, [[$row getBBox] xMax] / double($dbu))}] }
  if {$ne_bottom == 0.0} { flow::fail "no east stack below the northeast corner" }
  lappend spare_regions [list northeast $band_right $ne_bottom $core_east $band_top $ne_columns $ne_rows]
}
foreach region $spare_regions {
  lassign $region region_name left bottom right top columns rows
  puts [format "spare %s %.2f %.2f %.2f %.2f um, %d x %d groups, pitch %.1f x %.1f um" $region_name \
    $left $bottom $right $top $columns $rows [expr {($right - $left) / double($columns)}] [expr {($top - $bottom) / double($rows)}]]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return ""
}

# Places the masters side by side on the row that holds (x, y), centred on x; returns the instances.
proc place_run {group masters names x y} {
  set block [ord::get_db_block]
  set row [row_at $x $y]
  if {$row eq ""} { flow::fail "spare group $group: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
  set site [[$row getSite] getWidth]
  set width 0
  foreach master $masters { incr width [$master getWidth] }
  set box [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set left [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
  if {$left < [$box xMin] || $left + $width > [$box xMax]} { flow::fail "spare group $group does not fit its row" }
  set placed {}
  foreach master $masters name $names {
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { flow::fail "spare $name could not be made" }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    incr left [$master getWidth]
  }
  return $placed
}

set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} { flow::fail "no tie cell $spare_tie_cell" }
set groups 0
set cells 0
set map [open $stage_dir/spares.txt w]
foreach region $spare_regions {
  lassign $region region_name region_left region_bottom region_right region_top region_columns region_rows
  set pitch_x [expr {($region_right - $region_left) / double($region_columns)}]
  set pitch_y [expr {($region_top - $region_bottom) / double($region_rows)}]
  for {set row 0} {$row < $region_rows} {incr row} {
    for {set column 0} {$column < $region_columns} {incr column} {
      set group [format g%02d $groups]
      set x [expr {round(($region_left + ($column + 0.5) * $pitch_x) * $dbu)}]
      set y [expr {round(($region_bottom + ($row + 0.5) * $pitch_y) * $dbu)}]
      # Gates on the row of the grid point, the flop and the tie cells on the row above.
      set gate_masters {}
      set gate_names {}
      set flop_masters {}
      set flop_names {}
      foreach {kind master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { flow::fail "no spare master $master_name" }
        for {set index 0} {$index < $count} {incr index} {
          if {[$master isSequential]} {
            lappend flop_masters $master
            lappend flop_names spare_${group}_${kind}_$index
          } else {
            lappend gate_masters $master
            lappend gate_names spare_${group}_${kind}_$index
          }
        }
      }
      set inputs 0
      foreach master [concat $gate_masters $flop_masters] {
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
        }
      }
      set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
      for {set index 0} {$index < $ties} {incr index} {
        lappend flop_masters $tie_master
        lappend flop_names spare_${group}_tie_$index
      }
      set spares [concat [place_run $group $gate_masters $gate_names $x $y] \
                         [place_run $group $flop_masters $flop_names $x [expr {$y + round($row_height * $dbu)}]]]
      # Inputs in the order of the cells, in runs of spare_tie_fanout on each tie cell.
      set tie_cells [lrange $spares end-[expr {$ties - 1}] end]
      set loads {}
      foreach inst [lrange $spares 0 end-$ties] {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend loads $iterm }
        }
      }
      foreach tie $tie_cells index [lsearch -all $tie_cells *] {
        set net [odb::dbNet_create $block spare_${group}_tie_net_$index]
        foreach mterm [[$tie getMaster] getMTerms] {
          if {[$mterm getIoType] eq "OUTPUT"} { [$tie findITerm [$mterm getName]] connect $net }
        }
        foreach iterm [lrange $loads [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] { $iterm connect $net }
      }
      foreach inst $spares {
        lassign [$inst getLocation] ix iy
        puts $map [format "%s %s %s %.2f %.2f" $group [$inst getName] [[$inst getMaster] getName] [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
      }
      incr cells [llength $spares]
      incr groups
    }
  }
}
close $map
global_connect
# Once wired, the spares and their tie nets are kept as they are by every later step.
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
  }
}
puts "spare cells: $groups groups, $cells cells"

# CHECKS
flow::check_supplies $stage_dir/supplies.rpt
flow::save spares
