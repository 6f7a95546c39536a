# ============================================================================
# antenna_bad.py : inverter with an unprotected long input wire
# ============================================================================

# Run as: klayout -b -r scripts/antenna_bad.py -rd cells=STDCELL.gds -rd output=BAD.gds
import pya

layout = pya.Layout()
layout.dbu = 0.001
layout.read(cells)
top = layout.create_cell("antenna_bad")
inverter = layout.cell("sg13g2_inv_1")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))

# 500 um of Metal1 on pin A (ratio about 400 against the limit of 200)
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.DBox(-500.0, 1.60, 0.625, 1.80))
top.shapes(metal1).insert(pya.DBox(0.31, 1.52, 0.625, 1.85))

layout.write(output, pya.SaveLayoutOptions())
