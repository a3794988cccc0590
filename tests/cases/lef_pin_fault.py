# ============================================================================
# lef_pin_fault.py : a signal pin lost from the top's abstract
# ============================================================================

# m_axi_rvalid goes missing, as a pin would that the layout tool's abstract
# left out.
del pins["m_axi_rvalid"]
