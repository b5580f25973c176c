foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# A placed picture leaves out every net, so that the supply straps and rails do not hide the cells. A routed
# one shows the signal wires and leaves out the supplies and the filler cells, which cover every free site.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 500}]
if {[info exists ::env(PICTURE_ROUTES)]} {
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE_PNG)
} else {
  save_image -width $width -display_option {Nets/* false} $::env(PICTURE_PNG)
}
