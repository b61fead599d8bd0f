# Bar group settings with met5 open to signals

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
