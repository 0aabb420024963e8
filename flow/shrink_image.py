import os
import sys

import pya

# The README copy keeps the picture's proportions, at most 600 pixels on its long side and under 300 KB.
image = pya.QImage(in_png)  # noqa: F821, from klayout -rd
if image.isNull():
    sys.exit(f"cannot read {in_png}")  # noqa: F821
side = 600
while side >= 200:
    small = image.scaled(side, side, pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
    if not small.save(out_png):  # noqa: F821
        sys.exit(f"cannot write {out_png}")  # noqa: F821
    if os.path.getsize(out_png) < 300000:  # noqa: F821
        print(f"{out_png}: {small.width()} x {small.height()}, {os.path.getsize(out_png)} bytes")  # noqa: F821
        sys.exit(0)
    side -= 50
sys.exit(f"{out_png} stays over 300 KB")  # noqa: F821
