# Picture of the routed layout

set kit $::env(PDK_ROOT)/ihp-sg13g2
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef
}

set results [file normalize $::env(PNR_RESULTS)]
read_def $results/final.def

# Signal routing over the cells, without the grid's TopMetal1 straps
save_image -width 1600 \
    -display_option {Layers/TopMetal1 false} \
    $results/dmsc_routed.png
