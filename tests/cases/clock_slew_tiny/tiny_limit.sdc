# Functional constraints with a clock-path transition limit that no clock edge meets
source constraints/func.sdc
set_max_transition -clock_path 5 [all_clocks]
