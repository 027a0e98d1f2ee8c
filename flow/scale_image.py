import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"cannot read {source}")
if not image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(target):
    raise RuntimeError(f"cannot write {target}")
