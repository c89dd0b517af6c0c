# Close view of the routed top with some layers hidden

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF)

# Layers left out of the picture
set hidden {}
foreach layer $::env(HIDDEN_LAYERS) { lappend hidden -display_option [list Layers/$layer false] }
save_image -area $::env(AREA) -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE)
