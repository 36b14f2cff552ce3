kind = "block"
kit = "ihp-sg13g2"

# METAL-ONLY ECO
# No cell is added, removed, resized or moved: the change reconnects spare
# cells in the metal layers.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
