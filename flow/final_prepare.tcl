# Final report preparation

# Give the M8 and M9 straps the resistance of the extraction rules, so that the drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
