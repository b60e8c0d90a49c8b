# Picture of a placed DEF
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 2.0 $::env(IMAGE_PNG)
