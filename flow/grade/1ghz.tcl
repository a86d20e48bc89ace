# Layout settings of the 1.0 GHz grade, over those of flow/setup.tcl

# Slew of the scan enable tree
# The scan enable is held by case analysis in both modes, and the timer gives
# such a net no slew, so no repair sees its tree. In the first strip layout 27
# of its pins broke the SS slew limit once routed (0.355 ns against 0.32).
# The last round repairs its tree on the routed wires.
set routed_case_repair 1
