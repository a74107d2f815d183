# Clock tree and its repair

# Tree: the builder's own options for polarity, sink slew and skew come with the tools (CTS_BUILDER_ARGS)
export CTS_BUF_LIST      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS          = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_L \
                           -sink_clustering_size 24 -sink_clustering_max_diameter 40 $(CTS_BUILDER_ARGS)
export PRE_CTS_TCL       = $(PROJECT_ROOT)/flow/cts_prepare.tcl

# SRAM clocks: each SRAM's buffer hangs on the net above the parent of its nearest leaf buffer (flow/cts.tcl), the
# rule that built releases 1.1 to 1.4. The reach, the clustering diameter, serves the rule by driver distance.
export SRAM_CLOCK_RULE   = leaf
export SRAM_CLOCK_REACH  = 40

# The tree report after the stage (flow/report_tree.tcl) lists an SRAM clocked no earlier than the leaf of the
# registers around it; under the released rule it only reports one
export SRAM_CLOCK_LATE   = report

# Repair after the tree runs in the hook, once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(PROJECT_ROOT)/flow/cts.tcl

# Margins for repair, in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5
