# Floorplan figures of the design plan, read by the layout settings and the checks

export UTILISATION = 52
export UTILISATION_TOLERANCE = 1.0
export MACRO_HALO = 40
export NOTCH_CLEARANCE = 1.0
export SOFTBIT_CHANNEL = 120
export TAP_WIRE_LIMIT = 350
