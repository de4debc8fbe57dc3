# picture of the block at one stage (PICTURE_STAGE, default final), from its DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::env(SRAM_CELL).lef

set stage final
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_def $::env(BUILD_DIR)/$stage.def
save_image -resolution 3 $::env(BUILD_DIR)/$stage.png
