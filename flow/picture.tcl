# Picture of a placed level, read from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
