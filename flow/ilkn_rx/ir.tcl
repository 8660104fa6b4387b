source [file join [file dirname [info script]] .. common setup.tcl]

load_stage 3_place
finish_setup
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set ir_dir $layout_dir/ir
file mkdir $ir_dir

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, per um in the libraries' kilohm.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# LOAD
# Without a workload every signal toggles at signal_activity per core cycle.
# The result is an estimate, and the SRAM view is typical only.
set_power_activity -global -activity $signal_activity
set srams {}
set groups {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $sram_master {lappend srams [$inst getName]} \
    $group_master {lappend groups [$inst getName]}
}
set sram_power 0
foreach name $srams {
  set power [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
  set power [expr {max($power, $sram_min_power_w)}]
  set_pdnsim_inst_power -inst $name -power $power
  set sram_power [expr {$sram_power + $power}]
}

# The clock nets are not buffered before the tree is built, so their
# switching power would sit on the roots alone. Clock drivers keep only their
# internal and leakage power here.
set clock_switching 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set drives_clock 0
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] internal switching leakage
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$internal + $leakage}]
      set clock_switching [expr {$clock_switching + $switching}]
    }
  }
}

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set design [sta::design_power [sta::cmd_scene]]
set cell_power [expr {[lindex $design 3] - [lindex $design 19] - [lindex $design 23] - $clock_switching}]
set group_power [expr {($total_power_w - $sram_power - $cell_power) / [llength $groups]}]
foreach name $groups {
  set_pdnsim_inst_power -inst $name -power $group_power
}
puts [format "load: SRAMs %.1f mW, top cells %.1f mW, each partition %.1f mW, total %.1f mW" \
  [expr {1e3 * $sram_power}] [expr {1e3 * $cell_power}] [expr {1e3 * $group_power}] \
  [expr {1e3 * ($sram_power + $cell_power + $group_power * [llength $groups])}]]

# SOURCES
# One source a bump, of the pad's size, on the pad shapes of M9.
foreach net {VDD VSS} volts [list $supply_volts 0] {
  set file [open $ir_dir/$net.vsrc w]
  foreach bump [bump_sites $net $die_width $die_height] {
    lassign $bump x y
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $pad_size $volts]
  }
  close $file
}

# ANALYSIS
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc \
    -voltage_file $ir_dir/$net.voltage.csv -error_file $ir_dir/$net.errors
}

# WORST DROP
# By rail and by kind of load. Every figure rests on the estimated power above.
set lines {}
lappend lines [format "load at %.2f V: SRAMs %.1f mW, top cells %.1f mW, partitions 4 x %.1f mW (estimate)" \
  $supply_volts [expr {1e3 * $sram_power}] [expr {1e3 * $cell_power}] [expr {1e3 * $group_power}]]
foreach net {VDD VSS} {
  set worst [dict create sram 0 partition 0 cell 0]
  set file [open $ir_dir/$net.voltage.csv]
  foreach line [lrange [split [read $file] \n] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    set name [lindex $fields 0]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$name in $srams} {
      set kind sram
    } elseif {$name in $groups} {
      set kind partition
    } else {
      set kind cell
    }
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
    }
  }
  close $file
  set rail [tcl::mathfunc::max {*}[dict values $worst]]
  lappend lines [format "%s worst drop %.2f mV, %.2f%% of the supply (top budget %.1f%%): SRAM pins %.2f%%, partition pins %.2f%%, top cells %.2f%%" \
    $net [expr {1e3 * $rail}] [expr {100 * $rail / $supply_volts}] $ir_budget_pct \
    [expr {100 * [dict get $worst sram] / $supply_volts}] [expr {100 * [dict get $worst partition] / $supply_volts}] \
    [expr {100 * [dict get $worst cell] / $supply_volts}]]
}
set report [open $ir_dir/report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
