source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/ilkn_rx_eco/eco.tcl

# Routes the ECO's nets in a scratch design read from DEF, with the wiring
# of the clock nets and of every net on the upper layers held as special
# wiring. The detailed router moves regular wires of other nets to make
# way, whatever their wire type or dont-touch mark, but never special
# wiring. The regular nets of the result are spliced into the patched DEF.
proc read_names {file} {
  set names {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] ne ""} {
      dict incr names [string trim $line]
    }
  }
  close $stream
  return $names
}

read_def $::env(IN_DEF)
set block [ord::get_db_block]
set route [read_names $::env(ROUTE_NETS)]
set critical [read_names $::env(CRITICAL_NETS)]

# PIN ACCESS
# Pins that earlier attempts found shut in by held wiring. A held net with
# wire of the lowest layers within reach of such a pin is released: it
# keeps its wiring as regular wire, which the router may then move aside.
# The reach grows by its step each time the same pin is reported again,
# and from the third report on it takes in V2 and M3 too.
set trunk_pattern core_trunk*          ;# the core_clk trunk to the partitions and its branches
set trunk_keepout_layers {M6 M7}
set trunk_keepout_trim 3             ;# pitches left free at each end of a trunk segment, for its end-of-line rules
set access_layers {M1 V1 M2}
set access_layers_wide {M1 V1 M2 V2 M3}
set access_reach_x 45                ;# dbu beside a shut pin, about one M2 line end
set access_reach_y 36                ;# dbu above and below it, one M2 track
set bucket 1000
array set shut {}
set shut_pins 0
if {[info exists ::env(SHUT_PINS)] && [file exists $::env(SHUT_PINS)]} {
  dict for {pin reports} [read_names $::env(SHUT_PINS)] {
    set split [string last / $pin]
    set name [expr {$split < 0 ? $pin : [string range $pin 0 [expr {$split - 1}]]}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "held route: shut pin $pin is not in the design"
    }
    set boxes {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$split < 0 || [[$iterm getMTerm] getName] eq [string range $pin [expr {$split + 1}] end]} {
        lappend boxes [$iterm getBBox]
      }
    }
    foreach box $boxes {
      set reach_x [expr {$reports * $access_reach_x}]
      set reach_y [expr {$reports * $access_reach_y}]
      set reach [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
      lassign $reach x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          lappend shut($bx,$by) [list $reach [expr {$reports < 3 ? $access_layers : $access_layers_wide}] pin]
        }
      }
      incr shut_pins
    }
  }
}

# Places where an earlier attempt's detailed route left violations. Held
# nets with wire on the violation's layer within reach are released too.
set violation_reach 100              ;# dbu around a violation's box
set violation_boxes 0
if {[info exists ::env(VIOLATION_BOXES)] && [file exists $::env(VIOLATION_BOXES)]} {
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $::env(VIOLATION_BOXES)]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 5} {
      continue
    }
    lassign $line layer x0 y0 x1 y1
    set reach [list [expr {round($x0 * $dbu) - $violation_reach}] [expr {round($y0 * $dbu) - $violation_reach}] \
      [expr {round($x1 * $dbu) + $violation_reach}] [expr {round($y1 * $dbu) + $violation_reach}]]
    lassign $reach rx0 ry0 rx1 ry1
    for {set bx [expr {$rx0 / $bucket}]} {$bx <= $rx1 / $bucket} {incr bx} {
      for {set by [expr {$ry0 / $bucket}]} {$by <= $ry1 / $bucket} {incr by} {
        lappend shut($bx,$by) [list $reach [list $layer] violation]
      }
    }
    incr violation_boxes
  }
  close $stream
}

# Returns the kind of the first place in reach of a shape, or "".
proc shuts_pin {layer box} {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
      if {![info exists ::shut($bx,$by)]} {
        continue
      }
      foreach entry $::shut($bx,$by) {
        lassign $entry reach layers kind
        lassign $reach rx0 ry0 rx1 ry1
        if {[lsearch -exact $layers $layer] >= 0 && $x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
          return $kind
        }
      }
    }
  }
  return ""
}

# VIOLATIONS
# Nets that met in an earlier attempt's violations.
set violated {}
if {[info exists ::env(VIOLATED)] && [file exists $::env(VIOLATED)]} {
  set violated [read_names $::env(VIOLATED)]
}

# HELD WIRING
# Every net outside the route list is read shape by shape. Clock nets and
# the nets of standing paths with little slack (eco_write_critical_nets)
# are always held, and so is every net with wire above the patch's layers,
# unless it shuts a pin in or met a violation. Nets whose wire lies wholly
# on the patch's layers stay regular: the router keeps their sound wires
# and moves them only to make way.
proc upper_layer {name} {
  return [expr {[lsearch -exact $::layer_order $name] > [lsearch -exact $::layer_order $::eco_max_layer]}]
}
set layer_order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  lappend layer_order [$layer getName]
}

set unrouted {}
set nets {}
set candidates {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $route $name]} {
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set boxes {}
  set shuts ""
  set upper 0
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set cut [[$via getBottomLayer] getUpperLayer]
      lappend boxes [list via $via {*}[$shape getViaXY]]
      set layers [list [[$via getBottomLayer] getName] [$cut getName] [[$via getTopLayer] getName]]
    } else {
      set layer [$shape getTechLayer]
      lappend boxes [list wire $layer {*}$corners]
      set layers [list [$layer getName]]
    }
    foreach layer $layers {
      if {[upper_layer $layer]} {
        set upper 1
      }
      if {$shuts eq ""} {
        set shuts [shuts_pin $layer $corners]
      }
    }
  }
  odb::delete_dbWireShapeItr $iterator
  dict set nets $name [list $net $boxes]
  if {[$net getSigType] eq "CLOCK" || [dict exists $critical [plain_name $name]]} {
    continue
  }
  if {$shuts ne ""} {
    dict set candidates $name $shuts
    continue
  }
  if {[dict exists $violated $name]} {
    dict set candidates $name violation
    continue
  }
  if {!$upper} {
    dict set candidates $name lower
  }
}
if {[llength $unrouted] > 0} {
  error "held route: [llength $unrouted] nets outside the route list have no wire, such as [lrange $unrouted 0 4]"
}
set held 0
set shapes 0
set released {}
dict for {name record} $nets {
  lassign $record net boxes
  if {[dict exists $candidates $name]} {
    dict set released $name [dict get $candidates $name]
    dict set route $name 1
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $boxes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
    incr shapes
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
set stream [open $::env(RELEASED_NETS) w]
dict for {name reason} $released {
  puts $stream "$name $reason"
}
close $stream
set counts {}
foreach reason {lower pin violation} {
  lappend counts "[llength [dict keys [dict filter $released value $reason]]] $reason"
}
puts "held route: $held nets held ($shapes shapes), [dict size $route] nets to route,\
  [dict size $released] of them standing nets left free ([join $counts {, }]) beside $shut_pins shut pins\
  and $violation_boxes violations"

# ROUTE
# The held wiring is on the global router's grid as blockages, so its
# layers get no further adjustment. The global route lays every regular net
# anew and finds overflow where the free nets' own wires already fit, so it
# is accepted: the detailed router keeps those wires and uses the guides
# only for the nets it routes. The free nets that lie wholly on M2 to M5
# are kept there. The patch's own nets may use M6 and M7 as well: one from
# the register port to the lane registers crosses 200 um, and on M2 to M5
# round held wiring it came out 100 ps late. An attempt that leaves
# violations ends here, and the next one frees the held nets that met them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set kept {}
dict for {name reason} $released {
  if {$reason eq "lower"} {
    lappend kept $name
  }
}
set_net_routing -layers $min_routing_layer-$eco_max_layer [get_nets $kept]
puts "held route: [llength $kept] free nets kept to $min_routing_layer-$eco_max_layer"

# TRUNK KEEP-OUT
# No new wire may run on the tracks beside the core_clk trunk to the
# partitions: wires laid there in release 1.2 raised its capacitance by
# 2.3 fF and made the partitions' clock late. Each free stretch of track on
# either side of a trunk segment on M6 or M7 gets a blockage; a stretch
# that a held wire already uses needs none and would clash with it. The
# blockages stop short of the segment's ends, where they broke the trunk's
# own end-of-line spacing. The
# blockages exist in the scratch design alone.
proc held_boxes_on {layer_name} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {[lsearch -exact $layers $layer_name] >= 0} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

set keepouts 0
set occupied 0
foreach layer_name $trunk_keepout_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set width [$layer getWidth]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set bands {}
  foreach net [$block getNets] {
    if {![string match $trunk_pattern [$net getName]] || ![$net isSpecial]} {
      continue
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set trim [expr {$trunk_keepout_trim * $pitch}]
        if {$horizontal} {
          if {$x1 - $x0 <= 2 * $trim} {
            continue
          }
          set middle [expr {($y0 + $y1) / 2}]
          foreach side {-1 1} {
            set centre [expr {$middle + $side * $pitch}]
            lappend bands [list [expr {$x0 + $trim}] [expr {$centre - $width / 2}] [expr {$x1 - $trim}] \
              [expr {$centre + $width / 2}]]
          }
        } else {
          if {$y1 - $y0 <= 2 * $trim} {
            continue
          }
          set middle [expr {($x0 + $x1) / 2}]
          foreach side {-1 1} {
            set centre [expr {$middle + $side * $pitch}]
            lappend bands [list [expr {$centre - $width / 2}] [expr {$y0 + $trim}] [expr {$centre + $width / 2}] \
              [expr {$y1 - $trim}]]
          }
        }
      }
    }
  }
  set held_boxes [held_boxes_on $layer_name]
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    set clash 0
    foreach box $held_boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        set clash 1
        break
      }
    }
    if {$clash} {
      incr occupied
      continue
    }
    odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
    incr keepouts
  }
}
puts "held route: $keepouts keep-outs beside the core_clk trunk, $occupied stretches already held"

global_route -allow_congestion -congestion_report_file $::env(DRC_REPORT).congestion
set_thread_count $route_threads
detailed_route -output_drc $::env(DRC_REPORT) -no_timing -bridge_antennas \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set_thread_count $threads
if {[file size $::env(DRC_REPORT)] > 0} {
  error "held route: detailed route left violations, see $::env(DRC_REPORT)"
}
write_def $::env(OUT_DEF)
