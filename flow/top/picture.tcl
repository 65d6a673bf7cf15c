# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# Cells, banks and pins; the supply grid would hide the cells
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
