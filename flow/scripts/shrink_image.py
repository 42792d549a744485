# ----------------------------------------------------------------------------
# shrink_image.py : layout picture scaled down to 256 colours
# ----------------------------------------------------------------------------

import pya

image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small.convertToFormat(pya.QImage.Format_Indexed8).save(target)
