source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
read_def [file normalize $::env(PICTURE_DEF)]

# Placement pictures leave the supply nets out, which would hide the cells.
set options [list {{Misc/Scale bar} true}]
if {[info exists ::env(PICTURE_CELLS_ONLY)] && $::env(PICTURE_CELLS_ONLY)} {
  lappend options {Nets/Power false} {Nets/Ground false} {Nets/Signal false}
}

# The routed picture leaves the supply nets out, whose M8 and M9 straps cover the die.
if {[info exists ::env(PICTURE_NO_SUPPLY)] && $::env(PICTURE_NO_SUPPLY)} {
  lappend options {Nets/Power false} {Nets/Ground false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set width 6000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$arguments [file normalize $::env(PICTURE_PNG)]
