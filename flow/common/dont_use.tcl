# The floorplan's first timing repair runs before the flow sets its own list
set_dont_use $::env(DONT_USE_CELLS)
