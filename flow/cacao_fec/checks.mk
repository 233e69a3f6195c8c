# the block's figures for its own checks (floorplan chapter)
OUTLINE_ASPECT := 1.6

# each pass-through stage in two rows
PASS_ROWS := 2

# lane strips from the foot of the macro columns over their height, 84.24 and 42 um
LANE_ARRAY := 10.80 126.24
