# an M4 wire 16 nm from a supply pin of lane 3's east SRAM in window 26,7, legal beside every shape of the GDS
# expect: drc_unsampled: FAIL: window_26_7: [0-9]+ markers of M4\.S\.
import re
import sys

import klayout.db as kdb

# The macro's placement from the final DEF, the wire in the macro's own
# coordinates: between its VDD pin at y 41.088 to 41.184 um and its VSS pin
# at 41.472 to 41.568 um, 16 nm above the VDD pin, away from the grid's vias
gds_in, def_file, gds_out = sys.argv[1:4]
text = open(def_file).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
match = re.search(r"-\s+u_lane3\.u_buffer\.u_sram_high\.u_macro\s+\S+\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+N\b", text)
if not match:
    sys.exit("m4_near_sram_pin: lane 3's east SRAM is not placed in N orientation in the DEF")
origin_x, origin_y = int(match.group(1)) / units, int(match.group(2)) / units
x0, x1 = origin_x + 5.000, origin_x + 5.600
y0, y1 = origin_y + 41.184 + 0.016, origin_y + 41.184 + 0.016 + 0.024

layout = kdb.Layout()
layout.read(gds_in)
dbu = layout.dbu
wire = kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
m4 = layout.layer(40, 0)

# The wire must be far from every M4 shape of the GDS, so that only the pin drawn from the LEF can flag it
clearance = round(0.100 / dbu)
near = kdb.Region(layout.top_cell().begin_shapes_rec_touching(m4, wire.enlarged(clearance, clearance)))
if not near.is_empty():
    sys.exit(f"m4_near_sram_pin: {near.count()} M4 shapes of the GDS lie within 100 nm of the wire")
layout.top_cell().shapes(m4).insert(wire)
layout.write(gds_out)
print(f"m4_near_sram_pin: added an M4 wire ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
