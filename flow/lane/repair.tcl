# Repair before the clock tree

estimate_parasitics -placement

# Mode func holds scan_en at 0, and repair leaves a constant net alone. The
# enable is freed while repair_design runs so that it gets its buffer tree.
# The fanout limit builds that tree, and the resets' trees too.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100
