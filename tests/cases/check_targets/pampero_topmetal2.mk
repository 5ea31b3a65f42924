export DESIGN_NAME = pampero
export MAX_ROUTING_LAYER = TopMetal2
