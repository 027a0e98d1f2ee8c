# Writes build/flow/final/maluku_fsi.png from the final database for runs/layout.png.
read_db build/flow/final/maluku_fsi.odb
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} -display_option {{Instances/Physical/Fill cell} false} \
  build/flow/final/maluku_fsi.png
