# Cells added since the grid was built (port and repair buffers, ties, scan
# buffers) get their supply pins joined to VDD and VSS.
global_connect
