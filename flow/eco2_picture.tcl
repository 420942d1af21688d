foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the whole layout, supply grid hidden; the close view of the change needs
# the graphical mode, whose selections it draws
if {![gui::enabled]} {
  save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_FILE)
  exit
}

# the change: its nets and used spares highlighted, other wiring hidden
foreach name [split [string trim [read [set file [open $::env(PICTURE_NETS)]]]] \n] {
  select -type Net -name $name -highlight 0
}
foreach name [split [string trim [read [set file [open $::env(PICTURE_SPARES)]]]] \n] {
  select -type Inst -name $name -highlight 1
}
save_image -resolution $::env(PICTURE_CLOSE_RESOLUTION) -area $::env(PICTURE_AREA) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_CLOSE_FILE)
