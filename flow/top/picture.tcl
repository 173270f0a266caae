# Picture of a saved top stage without the supply mesh
#
# The display options go through save_image, because set_display_controls
# does nothing without a window. Cells narrower than about two pixels are
# not drawn, so the picture is taken wide and scaled down afterwards.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
