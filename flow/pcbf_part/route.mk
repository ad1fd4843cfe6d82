# Routing of pcbf_part

# Signals on M2-M6, set with the floorplan; nothing above M6, where the top routes
