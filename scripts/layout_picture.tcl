# Layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# Read the views and the layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $def_file

# Draw the whole die at README size
puts "picture: $def_file -> $png_file"
save_image -width 800 $png_file
puts "picture: done"
