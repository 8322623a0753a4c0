source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

# cells and macros, without the supply straps that would cover them
set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8}
save_image -resolution 0.1 {*}[concat {*}[lmap item $hidden { list -display_option [list $item false] }]] $::env(PICTURE)
