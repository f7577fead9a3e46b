# The floorplan's first sizing and the timing repair after placement run before the flow applies
# its list of cells to leave out, and then pick the platform's weak cells (INVxp33 and the like),
# so the list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)
