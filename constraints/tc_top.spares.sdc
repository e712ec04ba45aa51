# Spare clock gates have GATE and SCE tied low, which would leave their flops
# unclocked. The enables are timed as unknown instead, so that the spare flops
# are clocked and timed as a metal change that enables them would find them.
set_logic_dc [get_pins -quiet spare_*_sdlclkp_2/GATE]
