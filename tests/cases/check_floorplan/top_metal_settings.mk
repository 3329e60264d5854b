# Layout settings that route signals up to TopMetal1, which the floorplan check must refuse
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
