# The placer's seed is an option of its own; the flow's settings name it.
lappend ::global_placement_options -random_seed $::place_seed
