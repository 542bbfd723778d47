# Settings with signal routing up to M8, which the floorplan check must refuse
export MAX_ROUTING_LAYER = M8
