# ============================================================================
# lef_gds_fault.py : a moved pin and a deeper notch
# ============================================================================

# The clk pin moves 1 um east and the notch reaches 10 um further south,
# so that neither agrees with the GDS.
layer, box = lef_pins["clk"][0]
lef_pins["clk"][0] = (layer, box.moved(1000, 0))

notch = max(point.y for point in lef_outline.each_point_hull() if 0 < point.y < lef_outline.bbox().top)
deeper = [pya.Point(point.x, point.y - 10000 if point.y == notch else point.y)
          for point in lef_outline.each_point_hull()]
lef_outline.assign(pya.Polygon(deeper))
