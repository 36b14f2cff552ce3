kind = "block"
kit = "ihp-sg13g2"

# PORTS
# The framer of revision B takes 4.4 ns of the period on either side of the
# frame stream. Listed ahead of the base limits, so this entry binds.
[[timing.port]]
name = ["fs_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# ECO SIZE
# At most 4% of the base's standard cells may be added, resized or moved.
# The base count is 34,226 cells (placed_cells, antenna diodes and the 836
# spare and tie cells included, fill and decap cells and macros not), from
# the final database of run 35, the first build of release 1.3 with its
# spare cells, and 4% of it is 1,369.
[[goal]]
figure = "cells_added"
max = 1369

[[goal]]
figure = "cells_resized"
max = 1369

[[goal]]
figure = "cells_moved"
max = 1369

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1369
