# =============================================================================
# ulmod_b.limits.toml
# Stepping B's own targets beside the block's limits
# =============================================================================

# A metal-only change keeps every cell of stepping A where it stands

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
