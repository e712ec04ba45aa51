# Spare clock gates have GATE and SCE tied low, which would leave their flops
# unclocked. Their test enable is taken as on instead, so that the spare
# flops are clocked and timed as a metal change that enables them would
# find them, while GATE stays a constant and no endpoint.
set_case_analysis 1 [get_pins -quiet spare_*_sdlclkp_2/SCE]
