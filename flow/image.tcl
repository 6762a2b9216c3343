# Picture of the placed design

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# Show cells and macros without wires
save_image -resolution 0.25 \
  -display_option {Nets/* false} \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(STAGE_OUTPUT)
