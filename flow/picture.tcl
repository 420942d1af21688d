foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply grid hides the cells at this scale, and on a routed layout so do
# the signal wires, which leaves the clock nets in view
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_SIGNALS)] && !$::env(PICTURE_SIGNALS)} {
  lappend options -display_option {Nets/Signal false}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
