# openroad -no_init -exit scripts/layout_picture.tcl, with PICTURE_DEF,
# PICTURE_LEFS (technology first) and PICTURE_PNG set
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 600 $::env(PICTURE_PNG)
