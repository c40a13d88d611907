set stage $::env(STAGE)
read_db $::env(RESULT_DIR)/$stage.odb

# The supply grid and the Metal1 rails would cover the placement.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} $::env(REPORT_DIR)/$stage.png
