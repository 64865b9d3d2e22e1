# Strap ports under a name that neither level has
set_false_path -hold -from [get_ports lane_strap*]
