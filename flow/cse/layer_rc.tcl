# M8 and M9 resistance

# The platform gives the top layers no resistance, which stops the flow's own
# drop analysis (PSM-0021). These are the extraction rules' values in ohm/um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
