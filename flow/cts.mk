# Clock tree settings

# The kit's fanout limit of 8 binds clock nets too, so no leaf drives more.
export CTS_CLUSTER_SIZE = 8

# SRAM clock pins, bank gates and front-end port flops leave the tree before
# it is built and are hung on early taps after it.
export PRE_CTS_TCL = $(FLOW_SETTINGS)pre_cts.tcl

# Port budgets follow the tree, so the constraints are read again once it is
# built, and timing is repaired in the hook rather than in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS)post_cts.tcl

# Hold into the SRAMs needs this margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

include $(PROJECT_ROOT)/tools/clock_tree.mk
