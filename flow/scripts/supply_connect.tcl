# Supplies of the cells added after the power grid (POST_DETAIL_PLACE_TCL)
#
# The grid's global_connect ran before placement, so the buffers of repair and of the ports would
# keep their supply pins open. The database keeps the grid's connection rules, which are applied
# again here.

global_connect
