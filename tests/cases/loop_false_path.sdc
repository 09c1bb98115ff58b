# Functional constraints with a false path on a loop register

source constraints/func.sdc

# Drop the hold check of bit 2 of the BV partition 2 key, which the loop report must list
set_false_path -hold -to [get_pins {u_best.best_key[44]$_SDFFE_PP1P_/D}]
