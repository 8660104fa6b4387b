# SETTINGS
set corner $::env(CORNER)
set mode $::env(MODE)
set tag "FLAT $corner $mode"
set_thread_count $::env(THREADS)

foreach input {TOP_NETLIST TOP_SPEF GROUP_NETLIST GROUP_SPEF SDC_FILE} {
  if {![file isfile $::env($input)]} {
    error "$tag: missing input $input ($::env($input))"
  }
}

# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
foreach vt {R L} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Some groups ship a later second release. The first is the one that
    # the flow reads.
    set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $libs 0]
  }
}
# The SRAM has a typical view only, and it is read at both corners.
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
set_cmd_units -time ps

# DESIGN
read_verilog $::env(GROUP_NETLIST)
read_verilog $::env(TOP_NETLIST)
# Without LEF, a cell that no Liberty file holds stops the link.
if {![link_design -hier -no_black_boxes ilkn_rx]} {
  error "$tag: the netlists do not link"
}

set partitions [get_cells -quiet u_group_*]
if {[llength $partitions] != 4} {
  error "$tag: expected 4 partitions, found [llength $partitions]"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    error "$tag: [get_full_name $partition] is not linked to its netlist"
  }
}

# PARASITICS
# Every copy of the partition takes the parasitics of the one routed
# partition, under its own instance path.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(GROUP_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {![info exists ::flat_partitions] || !$::flat_partitions} {
  error "$tag: the constraints did not take the partitions as flat"
}

# The sign-off timer's own settings, so that both count the same checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Constraint gaps: unclocked registers, ports without delays, untimed
# endpoints, loops
with_output_to_variable constraint_check {check_setup -verbose}
set constraint_warnings [regexp -all -line {^Warning} $constraint_check]

# ANNOTATION
# A net needs parasitics where it joins at least two pins and one of them is
# a cell of its own level. The SerDes nets join a top port to a partition pin
# on the die edge with no cell and no length between them. These nets are
# taken as abutted and pass without parasitics.
proc spef_nets {path} {
  set names {}
  set nets {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      dict set nets [string map {\\ {}} $name] 1
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    }
  }
  close $file
  return $nets
}

set missing {}
set abutted {}
set dangling 0

# Top nets
set spef [spef_nets $::env(TOP_SPEF)]
foreach net [get_nets *] {
  set cells 0
  set blocks 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      incr blocks
    } else {
      incr cells
    }
  }
  set ports [llength [get_ports -quiet -of_objects $net]]
  set name [string map {\\ {}} [get_full_name $net]]
  if {$cells + $blocks + $ports < 2} {
    incr dangling
  } elseif {$cells == 0} {
    lappend abutted $name
  } elseif {![dict exists $spef $name]} {
    lappend missing $name
  }
}

# Partition nets
# Every copy reads the same file, so the first one stands for all. A
# partition net that reaches a port has a pin of that name on the instance.
set spef [spef_nets $::env(GROUP_SPEF)]
set prefix [get_full_name [lindex $partitions 0]]/
foreach net [get_nets $prefix*] {
  set name [string range [get_full_name $net] [string length $prefix] end]
  set pins [llength [get_pins -quiet -of_objects $net]]
  incr pins [llength [get_pins -quiet $prefix$name]]
  set name [string map {\\ {}} $name]
  if {$pins < 2} {
    incr dangling
  } elseif {![dict exists $spef $name]} {
    lappend missing $prefix$name
  }
}

# Timer's own count
# It also sees nets that the SPEF holds without every pin. It is trusted
# only for nets within one level, because on a net that crosses a partition
# boundary it misses an absent top part unless that partition was read last.
# Such nets are judged by the lookup above.
proc level_of {name} {
  if {[regexp {^(u_group_[0-9]+)/} $name -> partition]} {
    return $partition
  }
  return top
}

# From a port, the net found is the flat one, with the leaf pins of every
# level. From a pin, it is the net of that pin's own level.
proc crosses_boundary {driver net} {
  set level [level_of [get_full_name $driver]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [level_of [get_full_name $pin]] ne $level} {
      return 1
    }
  }
  set name [get_full_name $net]
  return [expr {[string match u_group_* $name] && [llength [get_pins -quiet $name]] > 0}]
}

# Loads within the net's own level
proc load_count {net} {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports]}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $counts] != 6} {
  error "$tag: cannot read the parasitic annotation report"
}
set reported [expr {[lindex $counts 1] + [lindex $counts 4]}]

set no_load {}
set boundary 0
set listed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr listed
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    lappend missing "$name (driver not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    # an open output, such as a spare cell's
    lappend no_load $name
  } elseif {[crosses_boundary $driver $net]} {
    incr boundary
  } elseif {[load_count $net] == 0} {
    lappend no_load $name
  } else {
    lappend missing "$name (driver)"
  }
}
if {$listed != $reported} {
  lappend missing "($reported drivers counted but $listed listed)"
}

# ENDPOINTS
# The worst path to every endpoint, worst first. An endpoint that several
# clocks capture is counted once, at its worst slack.
set slacks {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  set seen {}
  set worst [dict create all inf partition inf top inf]
  set tns 0.0
  set violations 0
  set worst_pins [dict create all {} partition {} top {}]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set slack [get_property $end slack]
    set region [expr {[string match u_group_* $name] ? "partition" : "top"}]
    foreach key [list all $region] {
      if {$slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
      if {[llength [dict get $worst_pins $key]] < [expr {$key eq "all" ? 5 : 1}]} {
        dict lappend worst_pins $key $pin
      }
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr violations
    }
  }
  dict set slacks $side [dict create worst $worst tns $tns violations $violations pins $worst_pins \
    endpoints [dict size $seen]]
}

proc slack_text {value} {
  if {$value eq "inf"} {
    return none
  }
  return [format %.1f $value]
}

# SUMMARY
set setup [dict get $slacks max]
set hold [dict get $slacks min]
set summary [list $tag \
  setup_wns=[slack_text [dict get $setup worst all]] \
  setup_tns=[format %.1f [dict get $setup tns]] \
  hold_wns=[slack_text [dict get $hold worst all]] \
  hold_tns=[format %.1f [dict get $hold tns]] \
  violations=[expr {[dict get $setup violations] + [dict get $hold violations]}] \
  partition_setup_wns=[slack_text [dict get $setup worst partition]] \
  partition_hold_wns=[slack_text [dict get $hold worst partition]] \
  top_setup_wns=[slack_text [dict get $setup worst top]] \
  top_hold_wns=[slack_text [dict get $hold worst top]] \
  unannotated=[llength $missing] \
  constraint_warnings=$constraint_warnings]

# REPORT
set report_file $::env(REPORT_FILE)
set report [open $report_file w]
puts $report "Flat timing of ilkn_rx, $corner corner, $mode mode, slacks in ps"
puts $report ""
foreach input {TOP_NETLIST TOP_SPEF GROUP_NETLIST GROUP_SPEF SDC_FILE} {
  puts $report [format "%-14s %s" $input $::env($input)]
}
puts $report ""
puts $report [join $summary]
puts $report ""
puts $report [format "%-10s %10s %10s %10s %10s %10s %10s" side endpoints wns tns violating partition top]
foreach {side label} {max setup min hold} {
  set values [dict get $slacks $side]
  puts $report [format "%-10s %10d %10s %10.1f %10d %10s %10s" $label [dict get $values endpoints] \
    [slack_text [dict get $values worst all]] [dict get $values tns] [dict get $values violations] \
    [slack_text [dict get $values worst partition]] [slack_text [dict get $values worst top]]]
}
puts $report ""
puts $report "Parasitics: [llength $missing] nets or drivers without them, [llength $abutted] abutted,\
  $dangling nets with fewer than two pins, [llength $no_load] drivers without load, $boundary drivers\
  on partition boundaries"
foreach name $missing {
  puts $report "  missing $name"
}
puts $report ""
puts $report "Constraint check: $constraint_warnings warnings"
puts $report $constraint_check
close $report

# Timer totals as a cross-check of the table
report_worst_slack -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -min -digits 1 >> $report_file

# PATHS
proc report_heading {title {lines {}}} {
  set report [open $::report_file a]
  puts $report "\n$title\n"
  if {[llength $lines] > 0} {
    puts $report [join $lines \n]
  }
  close $report
}

foreach {side label} {max setup min hold} {
  set pins [dict get $slacks $side pins]
  set count 0
  foreach pin [dict get $pins all] {
    incr count
    report_heading "[string toupper $label] PATH $count OF THE WORST 5"
    report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {slew cap input_pins fanout} \
      -digits 1 >> $report_file
  }
  foreach {region heading} {partition "INSIDE THE PARTITIONS" top "OF THE TOP"} {
    foreach pin [dict get $pins $region] {
      report_heading "WORST [string toupper $label] PATH $heading"
      report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 1 >> $report_file
    }
  }
}

# The egress budgets count from a register near the mean core_clk arrival.
# Flat, that register can lie inside a partition, on a branch of the tree
# that the egress registers do not share.
foreach {side label} {max SETUP min HOLD} {
  report_heading "WORST EGRESS $label PATH"
  report_checks -path_delay $side -to [get_ports egress_*] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report_file
}

# Long lists last
report_heading "ABUTTED NETS" $abutted
report_heading "DRIVERS WITHOUT LOAD" $no_load

puts [join $summary]
if {[llength $missing] > 0} {
  puts "$tag FAIL: [llength $missing] nets or drivers without parasitics, listed in $report_file"
}
if {$constraint_warnings > 0} {
  puts "$tag FAIL: $constraint_warnings constraint warnings, listed in $report_file"
}
if {[llength $missing] > 0 || $constraint_warnings > 0} {
  exit 1
}
