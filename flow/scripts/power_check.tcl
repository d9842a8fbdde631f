# Supply pins of the cells that placement added
global_connect

# Stop on a floating strap or an unconnected supply pin
check_power_grid -net VDD
check_power_grid -net VSS
