# ----------------------------------------------------------------------------
# save_image.tcl  Picture of a placed level
# ----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# An area in microns that IMAGE_AREA gives is drawn at a tenth of a micron
# a pixel, with its cells and without wires
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    save_image -area $::env(IMAGE_AREA) -resolution 0.1 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        $::env(IMAGE_FILE)
    exit
}

# About 560 pixels over the longer side, without the supply nets and the
# Metal1 rails, keeps the file small. Standard cells are no longer drawn
# above about 3.5 um a pixel, so a large die gets more pixels.
set box [[ord::get_db_block] getDieArea]
set longest [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
save_image -resolution [expr {min($longest / 560.0, 3.5)}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    $::env(IMAGE_FILE)
