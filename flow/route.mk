# CLOCK TREE, ROUTING AND FINISH
# Shared by both levels. The stock clock-tree step would repair timing
# against port budgets that count from ideal clocks, so its repair is
# skipped and cts_repair.tcl reads the level's SDC again with the tree built
# and repairs from there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SETUP_SLACK_MARGIN = 0.05

# The stage reports run the full metric set, which the project's own
# timing reports replace.
export SKIP_REPORT_METRICS = 1

# Fill has no decap cells: placed after detailed routing they break the
# spacing to wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
