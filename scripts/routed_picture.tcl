set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Signal layers over the macros, without the grid and the fill that would cover them
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
exit
