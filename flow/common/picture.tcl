# Picture of a placed level, with the supply nets hidden
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Layers are hidden and cells show by their outlines, because the tiles'
# obstructions fill every layer.
set options [list {Nets/Power false} {Nets/Ground false} {Misc/Regions true}]
foreach layer [lsearch -all -inline -regexp [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}] {^(M|V)[0-9]$}] {
  lappend options [list Layers/$layer false]
}
save_image -width $::env(WIDTH) {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE)
