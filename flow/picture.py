import sys

import pya

# an indexed palette keeps the picture small
image = pya.QImage(source)
if image.isNull() or not image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG"):
    sys.exit(f"cannot convert {source} to {target}")
