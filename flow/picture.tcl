read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(PAD_LEF) $::env(MACRO_LEF)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# About 600 pixels across the die.
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[ord::dbu_to_microns [$die dx]] / 600.0}]
save_image -resolution $microns_per_pixel $::env(PICTURE_PNG)
