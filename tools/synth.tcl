lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [env_or THREADS 4]

# LIBRARIES
# The first library sets the units (ps, fF). Macro views come last.
foreach lib [env_or SYNTH_LIBS {}] {
    read_liberty $lib
}
foreach lib [env_or SYNTH_MACRO_LIBS {}] {
    read_liberty $lib
}
foreach lef [env_or SYNTH_LEFS {}] {
    read_lef $lef
}
if {[env_or SYNTH_RC {}] ne ""} {
    flow_source $env(SYNTH_RC)
}

# CELLS
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the later
# swap to SDFH. Scan flops and clock gates appear only where the RTL places them.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
}

# REGISTERS
# Every register that is read stays under its own name, also when it is
# constant or equal to another from reset, because the comparison against the
# RTL pairs registers by name and cannot follow merges.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -block

# DESIGN
set read_options [list -top $top]
foreach module [env_or SYNTH_BLACKBOXES {}] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
link_design

set placed_cells {}
foreach pattern {*u_icg *u_mux *u_select_inv} {
    lappend placed_cells {*}[get_cells -quiet -hierarchical $pattern]
}
if {[llength $placed_cells]} {
    set_dont_touch $placed_cells
}

# CONSTRAINTS
# The constraints source the sign-off helper for port budgets, which lies
# outside the project.
if {[env_or PRE_CTS_MARGIN_PS {}] ne ""} {
    set pre_cts_margin_ps $env(PRE_CTS_MARGIN_PS)
}
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
