# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(TOP_CHAN_LEF)
read_def $::env(TOP_PICTURE_DEF)

# Draw the partitions, banks, cells and signal wires, without fill and the power grid
save_image -resolution 0.5 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(TOP_PICTURE)
puts "Wrote $::env(TOP_PICTURE)"
