read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the outline, without the supply straps
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
