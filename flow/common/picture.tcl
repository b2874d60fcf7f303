# Layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD_DIR)

# Read the technology, cells, macros and the layout of the stage
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set stage $::env(STAGE)
read_def $build/$stage.def

# Draw the whole die about 1600 pixels wide
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1600.0}] $build/$stage.png
