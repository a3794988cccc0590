# ============================================================================
# pin_order_fault.py : a pipe 0 request pin among pipe 1's pins
# ============================================================================

# req0_valid moves 400 um south on the west edge, into pipe 1's request
# group, which splits both groups.
for pin in pins:
    if pin["pin"] == "req0_valid":
        x1, y1, x2, y2 = pin["box"]
        pin["box"] = [x1, y1 - 400.0, x2, y2 - 400.0]
