# Routing supply and demand across cut lines of the top's floorplan, read
# from a placed database. Demand is the number of signal nets whose pins lie
# on both sides of a cut segment; supply is the number of routing tracks that
# cross the segment on each layer of the cut's direction, less the tracks
# under macro obstructions and supply wires, scaled by the global router's
# layer adjustments.
#
# A cut "v X Y0 Y1" is a vertical segment crossed by horizontal wires, and
# "h Y X0 X1" a horizontal one crossed by vertical wires. Without CUTS in
# the environment, the cuts are taken from the floorplan: through the
# middle of each SRAM and of each gap between neighbouring SRAMs, from the
# partitions' north edge to the die's, and along each partition's north
# edge.

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.05 M7 0.05}
set layers_of {v {M2 M4 M6} h {M3 M5 M7}}

# PIN POSITIONS
# A net's pins as points. A pin on a macro counts at its own shape, so
# that a partition's north pins lie on the partition's edge.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  if {[llength $points] > 1} {
    lappend nets $points
  }
}

# BLOCKED INTERVALS
# Each layer's shapes that no signal may use: macro obstructions and pins,
# and the supply wires.
proc add_box {layer x1 y1 x2 y2} {
  global blocked
  dict lappend blocked $layer [list $x1 $y1 $x2 $y2]
}
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    set box [odb::Rect]
    $box init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $box
    add_box [[$obstruction getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        foreach shape [$wire getViaBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            add_box [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
        continue
      }
      add_box [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    }
  }
}

proc free_tracks {layer_name direction position low high} {
  global block tech blocked
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$direction eq "v" ? [$grid getGridY] : [$grid getGridX]}]
  set half [expr {[$layer getWidth] / 2}]
  set shapes [expr {[dict exists $blocked $layer_name] ? [dict get $blocked $layer_name] : {}}]
  set crossing {}
  foreach box $shapes {
    lassign $box x1 y1 x2 y2
    if {$direction eq "v" && $x1 <= $position && $position <= $x2} {
      lappend crossing [list $y1 $y2]
    } elseif {$direction eq "h" && $y1 <= $position && $position <= $y2} {
      lappend crossing [list $x1 $x2]
    }
  }
  set total 0
  set free 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    set open 1
    foreach span $crossing {
      if {$track + $half > [lindex $span 0] && $track - $half < [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return [list $total $free]
}

# CUTS
proc floorplan_cuts {} {
  global block dbu
  set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set srams {}
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set entry [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    if {[string match *u_sram* [$inst getName]]} {
      lappend srams $entry
    } else {
      lappend partitions [concat $entry [list [$inst getName]]]
    }
  }
  set edge 0
  foreach box $partitions {
    set edge [expr {max($edge, [lindex $box 3])}]
  }
  set cuts {}
  set previous ""
  set index 0
  foreach box [lsort -real -index 0 $srams] {
    lassign $box x1 y1 x2 y2
    if {$previous ne "" && $x1 > $previous} {
      lappend cuts v [expr {($previous + $x1) / 2}] $edge $die_top gap_$index
    }
    lappend cuts v [expr {($x1 + $x2) / 2}] $edge $die_top sram_$index
    set previous $x2
    incr index
  }
  foreach box [lsort -real -index 0 $partitions] {
    lassign $box x1 y1 x2 y2 name
    lappend cuts h [expr {$y2 + 0.2}] $x1 $x2 $name
  }
  return $cuts
}
set cuts [expr {[info exists ::env(CUTS)] ? $::env(CUTS) : [floorplan_cuts]}]
set out [open $::env(OUT) w]
puts $out [format "%-14s %-30s %6s  %s" cut segment nets "tracks by layer: all / free / after adjustment"]
foreach {direction position low high name} $cuts {
  set position_dbu [expr {round($position * $dbu)}]
  set low_dbu [expr {round($low * $dbu)}]
  set high_dbu [expr {round($high * $dbu)}]
  set demand 0
  foreach points $nets {
    set before 0
    set after 0
    set inside 0
    foreach point $points {
      lassign $point x y
      set along [expr {$direction eq "v" ? $y : $x}]
      set across [expr {$direction eq "v" ? $x : $y}]
      if {$across < $position_dbu} {
        set before 1
      } else {
        set after 1
      }
      if {$along >= $low_dbu && $along <= $high_dbu} {
        set inside 1
      }
    }
    if {$before && $after && $inside} {
      incr demand
    }
  }
  set supply 0.0
  set by_layer {}
  foreach layer [dict get $layers_of $direction] {
    lassign [free_tracks $layer $direction $position_dbu $low_dbu $high_dbu] total free
    set usable [expr {$free * (1.0 - [dict get $adjustments $layer])}]
    set supply [expr {$supply + $usable}]
    lappend by_layer [format "%s %d/%d/%.0f" $layer $total $free $usable]
  }
  set segment [format "%s=%.2f, %.2f-%.2f" [expr {$direction eq "v" ? "x" : "y"}] $position $low $high]
  puts $out [format "%-14s %-30s %6d  %s  supply %.0f  demand/supply %.2f" $name $segment $demand \
    [join $by_layer ", "] $supply [expr {$supply > 0 ? $demand / $supply : 99}]]
}
close $out
