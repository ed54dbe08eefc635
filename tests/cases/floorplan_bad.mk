# Settings that break the floorplan targets: utilization, corridors, the layer limit and the chain length
UTILIZATION = 60
CORRIDORS = 0
MAX_ROUTING_LAYER = M7
SCAN_MAX_LENGTH = 500
