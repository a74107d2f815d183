# Constraints for repair after the tree

# Read the functional constraints again once the tree is built: the port budgets count from the mean clock
# arrival of the tree. Later steps take the copy that this step writes.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Free the scan enable, which the functional constraints hold at 0, so that the chains' shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
