# Cells that placement and repair add join the supplies at once, so that
# every database written from here on has no floating supply pin.
global_connect
