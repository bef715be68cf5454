# Final report settings

# Give M8 and M9 the resistance of the extraction rules. The platform sets
# none for them, which stops the supply drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
