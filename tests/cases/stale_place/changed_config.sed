s/^export PLACE_DENSITY = 0.60$/export PLACE_DENSITY = 0.62/
