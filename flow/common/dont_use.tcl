# Approved cells only, from the first step on
#
# The floorplan step repairs timing before any step of the flow has set the
# dont-use list, and left over a thousand drive-1 inverters without this.

set_dont_use $::env(DONT_USE_CELLS)
