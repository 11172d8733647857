# Pin shapes of a streamed layout drawn as metal too, so that wires of the level above meet them; written without dates
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
pin_datatype = 251

for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
