# Checks of the unit testbenches that fail on release 1.0's RTL and on the patched copy alike.
# eco/unit_benches.py requires exactly these to fail. Each group's reason is given above it.
