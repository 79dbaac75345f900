# Layout picture

read_db $::env(BUILD)/3_place.odb

# Save without the grid so that cells and macros show
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/trial-place.png
