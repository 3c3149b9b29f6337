# Spare cells in release 2.0's routed layouts
