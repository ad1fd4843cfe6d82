# Routing of pcbf_top

# Signals on M2-M7, set with the floorplan, and the supply straps on M8-M9
