set platform_dir $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Rails, taps and the M8 and M9 mesh hide the cells at this scale.
set options {}
foreach control {Layers/M1 Layers/V1 Layers/M2 Layers/V2 Layers/V5 Layers/M6 Layers/V6 Layers/M7
                 Layers/V7 Layers/M8 Layers/V8 Layers/M9 Layers/V9 Layers/Pad Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.08 {*}$options $::env(IMAGE_FILE)

# CLUSTER 2
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {double([$die xMax]) / $dbu / 2}]
set top [expr {double([$die yMax]) / $dbu}]
save_image -resolution 0.02 -area [list [expr {$centre - 50}] [expr {$top - 40}] [expr {$centre + 50}] $top] \
  {*}$options [file rootname $::env(IMAGE_FILE)]_cluster2.png
