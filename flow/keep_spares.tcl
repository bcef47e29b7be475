# The spare flops and their gate drive nothing until the chains are stitched, and the floorplan's
# dead-logic removal would take them. They are kept until the spare clusters are placed.
set_dont_touch [get_cells $::env(SPARE_PREFIX)_*]
