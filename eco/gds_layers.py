"""Layers of a GDS but the excepted ones, comma-separated, for the mask
comparison's list of layers that may differ. Run in KLayout's batch mode."""

import pya

layout = pya.Layout()
layout.read(gds)
excepted = set(except_layers.split(","))
found = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()})
print(",".join(f"{layer}/{datatype}" for layer, datatype in found if f"{layer}/{datatype}" not in excepted))
