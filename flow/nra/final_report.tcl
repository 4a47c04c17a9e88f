# Top final report

# Give M8 and M9 the extraction rules' resistance; the platform gives them
# none, which stops the grid analysis of the report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
