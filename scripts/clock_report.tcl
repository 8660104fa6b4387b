# SETTINGS
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set output_file $::env(REPORT_OUTPUT)
set design_file [expr {[info exists ::env(REPORT_DEF)] ? $::env(REPORT_DEF) : $::env(REPORT_NETLIST)}]
set extra_lefs [expr {[info exists ::env(REPORT_LEFS)] ? $::env(REPORT_LEFS) : ""}]
set extra_libs [expr {[info exists ::env(REPORT_LIBS)] ? $::env(REPORT_LIBS) : ""}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set lines {}
proc record {args} {
  lappend ::lines [join $args "\t"]
}

# Names are compared without the escapes that the netlist reader keeps.
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# LIBRARIES
# Only the thresholds that the layout uses are read, taken from the cell
# names, since every flavour read costs time and memory.
set input [open $design_file]
set design_text [read $input]
close $input
set flavours {}
foreach {suffix lib_name} {R RVT L LVT SL SLVT} {
  if {[string first "_ASAP7_75t_$suffix " $design_text] >= 0} {
    lappend flavours $suffix $lib_name
  }
}
unset design_text
if {[llength $flavours] == 0} {
  error "no ASAP7 cells found in $design_file"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach {suffix lib_name} $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Some groups ship a later second release. The first is the one that
    # the flow reads.
    set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${lib_name}_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $libs 0]
  }
}
foreach lef $extra_lefs {
  read_lef $lef
}
foreach lib $extra_libs {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(REPORT_DEF)]} {
  read_def $design_file
} else {
  read_verilog $design_file
  link_design $::env(REPORT_TOP)
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  record note "no parasitics read"
}

# CLOCK ARRIVAL
# A sink's latency is the midpoint of its early and late arrival, which is
# the latency without the SDC's OCV derate. The arrival properties do not
# name their clock, so a pin that more than one clock reaches is refused.
proc sink_latency {pin edge} {
  if {[llength [get_property $pin clocks]] != 1} {
    return {}
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [format %.3f [expr {($early + $late) / 2}]]
}

# Clock gates and dividers pass a clock on and are not leaves of a tree.
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# CLOCK TREES
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set macros {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $block_masters} {
    lappend macros $cell
  }
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $block_masters || [drives_clock $cell]} {
        continue
      }
      set latency [sink_latency $pin $edge]
      if {$latency eq ""} {
        record unparsed $clock_name register [plain $pin]
      } else {
        record sink $clock_name register [plain $pin] $latency
      }
    }
  }
}

# MACRO CLOCK PINS
# The SRAMs at the top and the partitions' own clock pins.
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
    set latency [sink_latency $pin rise]
    if {$latency eq ""} {
      record unparsed [join $clock_names ,] [get_property $cell ref_name] [plain $pin]
    } else {
      record sink $clock_names [get_property $cell ref_name] [plain $pin] $latency
    }
  }
}

# GRAY BUSES
# Each bit's first synchronizer stage is the flop that its source reaches in
# the other clock's domain. A source that reaches no flop, or more than one,
# there is recorded as such and fails the report.
set gray_pattern {^(.*u_elastic_buffer)[./](write_gray|read_gray)\[([0-9]+)\]}
set first_stage_pattern {[./]stage\[0\]}
foreach cell [all_registers -cells] {
  if {![regexp $gray_pattern [plain $cell] -> buffer bus bit]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  set source_clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $source_clocks] != 1} {
    record gray_fault $buffer.$bus $bit "source clocked by [llength $source_clocks] clocks"
    continue
  }
  set source_clock [lindex $source_clocks 0]
  # Late figures throughout, as the timer checks the bound on these paths.
  set source_arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $source_arrival]} {
    record gray_fault $buffer.$bus $bit "no clock arrival at [plain $clock_pin]"
    continue
  }

  set others {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne $source_clock} {
      lappend others $clock
    }
  }
  set paths [find_timing_paths -from $clock_pin -to $others -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set stages {}
  set strays {}
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[regexp $first_stage_pattern [plain $end]] && [get_name $end] eq "D"} {
      lappend stages $path
    } else {
      lappend strays [plain $end]
    }
  }
  if {[llength $strays] > 0} {
    record gray_fault $buffer.$bus $bit "also reaches [join $strays { }]"
  }
  if {[llength $stages] != 1} {
    record gray_fault $buffer.$bus $bit "reaches [llength $stages] first synchronizer stages"
    continue
  }

  # Delay from the source clock pin to the stage's D pin, without setup.
  set path [lindex $stages 0]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set capture_clock [get_name [get_property $path endpoint_clock]]
  set delay [expr {$arrival - $source_arrival}]
  record gray $buffer.$bus $bit $source_clock $capture_clock [format %.3f $source_arrival] \
    [format %.3f $delay] [llength $points] [plain [get_property $path endpoint]]
}

# OUTPUT
set output [open $output_file w]
puts $output [join $lines "\n"]
close $output
puts "wrote [llength $lines] lines to $output_file"
