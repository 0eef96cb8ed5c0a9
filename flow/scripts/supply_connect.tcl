# Buffers that placement and repair add get their supply pins here
global_connect
