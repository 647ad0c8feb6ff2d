# The floorplan step repairs timing before any later step bars these cells.
set_dont_use $::env(DONT_USE_CELLS)
