source [file join [file dirname [info script]] .. common setup.tcl]

# ROUTED DATABASE
# The spliced DEF holds the whole patched design with its new wiring.
read_def $::env(DEF_FILE)

# The DEF carries no rules for global_connect, which the fill of the finish
# stage needs. These are the floorplan's.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
puts "load: [check_wiring] wiring faults"
write_db [file rootname $::env(DEF_FILE)].odb
