"""Copy of a GDS with the first inverter of the top cell moved by 2 um, a bad input for the layer compare."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
instance = next(item for item in layout.top_cell().each_inst() if item.cell.name.startswith('sg13g2_inv_'))
instance.dcplx_trans = db.DCplxTrans(2.0, 0) * instance.dcplx_trans
layout.write(sys.argv[2])
print(f'moved {instance.cell.name} by 2 um into {sys.argv[2]}')
