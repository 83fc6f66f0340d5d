foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells and pins only. The supply grid and the rails would cover the placement.
set hidden {}
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/M2} {
    lappend hidden -display_option [list $option false]
}
save_image -resolution 0.1 {*}$hidden $::env(IMAGE_PNG)

# DOCUMENTS' COPY
# The same picture as a PPM, which the palette step averages down to the documents' width.
save_image -resolution 0.1 {*}$hidden $::env(IMAGE_DRAFT)
