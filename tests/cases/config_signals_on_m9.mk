# signals allowed up to M9, which the floorplan check must refuse
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
