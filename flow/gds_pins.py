import pya

# the platform's layer map: metal drawn on datatype 0, pins on 251, for M1 to M9
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
PIN = 251
DRAWING = 0

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
copied = 0
for layer in METALS:
    pins = layout.find_layer(layer, PIN)
    if pins is None:
        continue
    drawing = layout.layer(layer, DRAWING)
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        copied += 1
# no time stamps, so that an unchanged layout streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
print(f"{copied} pin shapes of {top.name} copied to the drawing layers")
