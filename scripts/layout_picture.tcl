set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Cell and macro outlines only, since straps and metal would cover them at this scale.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::fit

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
exit
