source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pads and blockages over the grid below TopMetal1
set hidden {TopMetal1 TopVia1 TopMetal2 TopVia2 Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Nets/Clock false}
save_image -width 760 {*}$options $::env(PICTURE_PNG)
