# Top DEF with the patched partition

# Read the 1.1 top against the patched partition's abstract
set platform $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64} {
  read_lef $platform/$lef.lef
}
read_lef $env(ECO_CHAN_LEF)
read_def $env(ECO_START_DEF)

# Write it unchanged as the top's final layout
write_def $env(ECO_OUT_DEF)
