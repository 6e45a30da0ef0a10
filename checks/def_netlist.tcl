# Verilog netlist of one placed level, written from its DEF
proc write_level_netlist {platform_dir block_lefs def netlist} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $def
  write_verilog $netlist
}
