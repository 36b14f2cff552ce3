s/^export DIE_AREA = 0 0 3566.40 733.32$/export DIE_AREA = 0 0 3600.00 733.32/
s/^export SCAN_CHAINS = 10$/export SCAN_CHAINS = 9/
s/^export MAX_ROUTING_LAYER = Metal5$/export MAX_ROUTING_LAYER = TopMetal2/
