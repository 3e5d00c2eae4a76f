import sys

import pya

# an indexed palette keeps the picture small
image = pya.QImage(source)
if image.isNull() or not image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG"):
    # klayout returns 0 for sys.exit with a message, so the message is printed and 1 returned
    print(f"cannot convert {source} to {target}", file=sys.stderr)
    sys.exit(1)
