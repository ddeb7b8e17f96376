# rke_top final report settings

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the grid analysis (PSM-0021).
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
