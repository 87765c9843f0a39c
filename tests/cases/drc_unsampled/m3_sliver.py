# a 20 nm square of M3 in window 26,5, under the kit's minimum area and width
# expect: drc_unsampled: FAIL: window_26_5: [0-9]+ markers of M3\.
import sys

import klayout.db as kdb

# Add the sliver at the window's centre
layout = kdb.Layout()
layout.read(sys.argv[1])
centre_x, centre_y = 26.5 * 286.308 / 29, 5.5 * 76.680 / 8
half = round(0.010 / layout.dbu)
x, y = round(centre_x / layout.dbu), round(centre_y / layout.dbu)
layout.top_cell().shapes(layout.layer(30, 0)).insert(kdb.Box(x - half, y - half, x + half, y + half))
layout.write(sys.argv[2])
print(f"m3_sliver: added a 20 nm M3 square at ({centre_x:.3f}, {centre_y:.3f}) um")
