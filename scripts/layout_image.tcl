# A picture of a DEF, without the supply nets, so that the cells and the
# signal wires show. IMAGE_WIDTH sets its width in pixels.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / $::env(IMAGE_WIDTH)}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
