# the derivative's figures for its own checks (specification, Release 5.0)
OUTLINE_ASPECT := 1.0

# each pass-through stage in three rows
PASS_ROWS := 3

# lane strips over the core's height between the bands, three rows over the south core edge and four under the
# north one
LANE_ARRAY := 1.89 181.71

# bad inputs drawn for the square outline
SELFTEST_CASE_utilization := tests/cases/cacao_fec_sq/utilization
SELFTEST_CASE_outline := tests/cases/cacao_fec_sq/outline
FLOORPLAN_CASE := tests/cases/cacao_fec_sq/floorplan/bad
