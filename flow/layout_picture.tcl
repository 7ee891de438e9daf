set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CGP_PICTURE_DEF)

# about 800 pixels across the die
set block [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / 800}]

# cells, macros, pins, keep-outs and signal wires, without the supply mesh
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(CGP_PICTURE)
