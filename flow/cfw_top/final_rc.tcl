# Mesh resistance for the final report

# Give M8 and M9 the extraction rules' sheet resistance, which the platform leaves out, so that the
# final report's drop analysis can run on the mesh (PSM-0021 otherwise)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
