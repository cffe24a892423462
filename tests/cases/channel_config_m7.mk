# Channel settings that route on M7, above the partition's top layer
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
