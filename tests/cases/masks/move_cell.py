# Moved cell in a copy of a GDS

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)

# Move the first placed instance of the chosen cell one site to the east
site = float(globals().get("site_um", "0.48"))
for instance in top_cell.each_inst():
    if instance.cell.name == master:
        before = instance.dcplx_trans
        instance.transform(pya.DCplxTrans(site, 0.0))
        print(f"moved: {master} from {before} to {instance.dcplx_trans}")
        break
else:
    print(f"moved: no instance of {master} in {top}")
    sys.exit(1)

layout.write(out)
print(f"moved: wrote {out}")
