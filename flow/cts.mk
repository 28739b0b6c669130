# Clock tree settings

# Port budgets follow the tree, so the constraints are read again once it is
# built, and timing is repaired in the hook rather than in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS)post_cts.tcl

# Hold into the SRAMs needs this margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
