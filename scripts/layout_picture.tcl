# Picture of a layout from its DEF: DEF=.. PNG=.. openroad -no_init -exit scripts/layout_picture.tcl (offscreen Qt)

set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(DEF)

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width -display_option {Instances/Physical/* false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
