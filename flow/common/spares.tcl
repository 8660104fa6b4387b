# SPARE CELLS
# Groups of unused gates and flops for later metal-only changes. They are
# placed on free sites of the legal placement, never moving a placed cell,
# and each group ties its inputs to its own tie cell and leaves its outputs
# open. Gates are dont_touch. Flops stay free, because the tree builder
# stops on a dont_touch sink.

# Free intervals per row, in database units, with every placed instance,
# blockage, region and keep-out box taken out.
proc spare_rows {block keepouts} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] {}]
  }
  set ::spare_row_table $rows
  set by_y [dict create]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    dict lappend by_y [lindex $rows $index 2] $index
  }
  set ::spare_rows_by_y $by_y
  set ::spare_row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
  set ::spare_row_base [tcl::mathfunc::min {*}[dict keys $by_y]]

  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set taken [concat $taken $keepouts]
  foreach box $taken {
    spare_take {*}$box
  }
}

proc spare_take {x0 y0 x1 y1} {
  set height $::spare_row_height
  set base $::spare_row_base
  set y [expr {$base + max(0, ($y0 - $base) / $height) * $height}]
  for {} {$y < $y1} {incr y $height} {
    if {![dict exists $::spare_rows_by_y $y]} {
      continue
    }
    foreach index [dict get $::spare_rows_by_y $y] {
      set entry [lindex $::spare_row_table $index]
      if {[lindex $entry 3] <= $x0 || [lindex $entry 1] >= $x1} {
        continue
      }
      lset ::spare_row_table $index 6 end+1 [list $x0 $x1]
    }
  }
}

# The site nearest to x in a row where a cell of the given width fits with
# pad on both sides, or an empty list.
proc spare_fit {index width pad x} {
  lassign [lindex $::spare_row_table $index] row row_x0 row_y0 row_x1 row_y1 site busy
  set best {}
  set start $row_x0
  foreach interval [concat [lsort -integer -index 0 $busy] [list [list $row_x1 $row_x1]]] {
    lassign $interval busy_x0 busy_x1
    set low [expr {$start + $pad}]
    set high [expr {$busy_x0 - $pad - $width}]
    set low [expr {$row_x0 + (($low - $row_x0 + $site - 1) / $site) * $site}]
    set high [expr {$row_x0 + (($high - $row_x0) / $site) * $site}]
    if {$high >= $low} {
      set want [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
      set place [expr {min(max($want, $low), $high)}]
      if {$best eq "" || abs($place + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
        set best $place
      }
    }
    set start [expr {max($start, $busy_x1)}]
  }
  return $best
}

# Places one cell on the free site nearest to the target, searching rows
# outwards to the radius.
proc spare_place {inst x y pad radius} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set best {}
  foreach {row_y indices} $::spare_rows_by_y {
    set distance_y [expr {abs($row_y + $::spare_row_height / 2 - $y)}]
    if {$distance_y > $radius || ($best ne "" && $distance_y >= [lindex $best 0])} {
      continue
    }
    foreach index $indices {
      set place [spare_fit $index $width $pad $x]
      if {$place eq ""} {
        continue
      }
      set cost [expr {$distance_y + abs($place + $width / 2 - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $place]
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best cost index place
  lassign [lindex $::spare_row_table $index] row row_x0 row_y0
  $inst setOrient [$row getOrient]
  $inst setLocation $place $row_y0
  $inst setPlacementStatus PLACED
  lset ::spare_row_table $index 6 end+1 [list [expr {$place - $pad}] [expr {$place + $width + $pad}]]
  return 1
}

# Registers whose clock a spare flop can share: not spares, latches or
# clock gates, and not behind a clock gate.
proc spare_clock_sources {block} {
  set sources {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]
        || [regexp {^(DLL|DHL|ICG)} [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$clock getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend sources [list $x $y [$clock getNet]]
  }
  return $sources
}

proc spare_group {block group template x y pad radius} {
  set db [ord::get_db]
  set tie_net [odb::dbNet_create $block [format spare_g%02d_tie_net $group]]
  set members {}
  set width_order [lsort -integer -decreasing -index 2 [lmap entry $template {
    lassign $entry role master
    list $role $master [[$db findMaster $master] getWidth]
  }]]
  foreach entry $width_order {
    lassign $entry role master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    set name [format spare_g%02d_%s $group $role]
    set inst [odb::dbInst_create $block $master $name]
    if {![spare_place $inst $x $y $pad $radius]} {
      error "no free site for $name within $radius of [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT" && [string match TIE* $master_name]} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        $iterm connect $tie_net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    lappend members $inst
  }
  $tie_net setDoNotTouch 1
  return $members
}

proc spare_centre {members} {
  set x0 {}
  foreach inst $members {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Targets are {x y kind} in um, kind naming a template. Groups follow the
# targets, then more are added at the cell farthest from any group until
# every standard cell is within the limit less the margin.
proc place_spare_groups {targets templates keepouts limit margin pad_sites band_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  spare_rows $block $keepouts
  set site [lindex $::spare_row_table 0 5]
  set pad [expr {$pad_sites * $site}]
  set radius [expr {round($limit * $dbu)}]

  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [$box xCenter] [$box yCenter]]
  }

  set groups {}
  set group 0
  foreach target $targets {
    lassign $target x y kind clock
    lappend groups [list $kind [spare_group $block $group [dict get $templates $kind] \
      [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $pad $radius] $clock]
    incr group
  }

  set bound [expr {($limit - $margin) * $dbu}]
  set nearest [lmap cell $cells {expr {1e12}}]
  set done 0
  while {1} {
    set worst -1
    set worst_index -1
    set centres [lmap entry [lrange $groups $done end] {spare_centre [lindex $entry 1]}]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] name x y
      set best [lindex $nearest $index]
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      lset nearest $index $best
      if {$best > $worst} {
        set worst $best
        set worst_index $index
      }
    }
    set done [llength $groups]
    if {$worst <= $bound} {
      break
    }
    lassign [lindex $cells $worst_index] name x y
    puts [format "spare group %d added at %s, %.1f um from the nearest" $group $name [expr {$worst / $dbu}]]
    set kind [expr {$y < $band_top * $dbu ? "band" : "standard"}]
    lappend groups [list $kind [spare_group $block $group [dict get $templates $kind] $x $y $pad $radius] {}]
    incr group
  }

  # A flop joins the clock net that its target names, or else the clock of
  # the nearest register, so that the tree builder gives it a leaf like any
  # other sink.
  set sources [spare_clock_sources $block]
  set ::spare_groups $groups
  set count 0
  set flops 0
  set area 0.0
  foreach entry $groups {
    foreach inst [lindex $entry 1] {
      set master [$inst getMaster]
      if {[$master isSequential] && [lindex $entry 2] ne ""} {
        set net [$block findNet [lindex $entry 2]]
        if {$net eq "NULL"} {
          error "no clock net [lindex $entry 2] for [$inst getName]"
        }
        [$inst findITerm CLK] connect $net
        incr flops
      } elseif {[$master isSequential]} {
        lassign [$inst getLocation] x y
        set best {}
        foreach source $sources {
          lassign $source source_x source_y net
          set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
          }
        }
        [$inst findITerm CLK] connect [lindex $best 1]
        incr flops
      }
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "spare cells: %d in %d groups, %d flops, %.1f um2, largest distance %.1f um (limit %.1f)" \
    $count [llength $groups] $flops $area [expr {[lindex [lsort -real $nearest] end] / $dbu}] $limit]
}

# After legalization, which keeps the cells off sites that their pins may
# not use, the spares are fixed and listed.
proc write_spare_list {list_file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $list_file w]
  puts $channel "# name master x y group clock"
  for {set group 0} {$group < [llength $::spare_groups]} {incr group} {
    foreach inst [lindex $::spare_groups $group 1] {
      $inst setPlacementStatus FIRM
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set clock -
      if {[$master isSequential]} {
        set clock [[[$inst findITerm CLK] getNet] getName]
      }
      puts $channel [format "%s %s %.3f %.3f %d %s" [$inst getName] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $group $clock]
    }
  }
  close $channel
}
