# The floorplan step resizes for timing before the flow first bars any cell, so the bar is set here.
set_dont_use $::env(DONT_USE_CELLS)
