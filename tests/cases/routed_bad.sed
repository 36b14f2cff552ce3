s/^export MAX_ROUTING_LAYER = Metal5$/export MAX_ROUTING_LAYER = Metal4/
