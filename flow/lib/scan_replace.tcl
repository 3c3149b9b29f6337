# Scan flip-flops

# Swap every flip-flop for its scan twin
# This runs before the power grid is built, because scan_replace fails on a database that has one.
scan_replace
