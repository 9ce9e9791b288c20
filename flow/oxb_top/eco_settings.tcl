# Metal-only ECO settings

# The patch's nets are routed on M2 to M5 (pins on M1), so that V5 and the layers above keep
# release 1.3's masks.
set eco_signal_layers M2-M5
set eco_bottom_layer M1
set eco_top_layer M5
