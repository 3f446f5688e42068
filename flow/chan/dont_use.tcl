# Cells barred from repair

# The floorplan and post-placement repairs of the stock flow run without the barred cells set.
set_dont_use $::env(DONT_USE_CELLS)
