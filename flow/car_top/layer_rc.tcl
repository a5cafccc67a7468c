# Supply-only layers of car_top
# The platform leaves M8 and M9 without resistance, which stops the flow's
# drop analysis, so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
