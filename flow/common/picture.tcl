foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supply straps and rails would hide the cells, so nets are left out of the picture.
save_image -width 500 -display_option {Nets/* false} $::env(PICTURE_PNG)
