# Top global route

# Take the layout tool's own settings for the top
source $::env(TOP_TOOL_SETTINGS)

# Keep the trunk and the H on M6 and M7, where their non-default rule lies;
# the top's signals route on M2 to M7 and leave M8 and M9 to the grid. The
# capacity held back per layer is that of placement.
source $::env(FASTROUTE_TCL)
