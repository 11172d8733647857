# A streamed layout written again without its dates, so that one database always streams to the same bytes
import pya

layout = pya.Layout()
layout.read(gds)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
