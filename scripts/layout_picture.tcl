# QT_QPA_PLATFORM=offscreen PLATFORM_DIR=.. DEF=.. IMAGE=.. openroad -exit scripts/layout_picture.tcl
set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $env(DEF)

# the supply grid would hide the cells and signal wires
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE)
