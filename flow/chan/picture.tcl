# Channel layout picture

set platform $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
             fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/$lef.lef
}
read_def $env(CHAN_DEF)
set picture [expr {[info exists env(CHAN_PICTURE)] ? $env(CHAN_PICTURE) : "runs/chan_layout.png"}]

# Draw macros, cells and signal wires, without fill and the power grid
save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $picture
puts "Wrote $picture"
