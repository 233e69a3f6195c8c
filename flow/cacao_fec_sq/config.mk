# The square-outline derivative cacao_fec_sq: release 4.0's decoder in a square die of the block's area
# (specification, chapter Release 5.0). Its fixed figures stand here and in the level's scripts beside this
# file; the stages themselves are the library's.
DESIGN := cacao_fec
include flow/lib/kit.mk

# outline, fixed with the derivative's plan: a square core of 340 double rows and 3,400 sites, and a margin of
# 1.08 um on every side, so that the core lies on the row, site and M1 to M3 track grids and the die's side on
# the M4 and M5 track grid too
DIE_AREA := 0 0 185.760 185.760
CORE_AREA := 1.080 1.080 184.680 184.680
export DIE_AREA CORE_AREA

# global placement's target density, and the spare pool's clusters: lanes, spine, control and output
PLACE_DENSITY := 0.62
SPARE_CLUSTERS := 64 10 4 5
export PLACE_DENSITY SPARE_CLUSTERS

# the level's build folders
BUILD ?= build/sq
METAL_ECO_BUILD := build/sq_metal_eco

# the release's layout, byte for byte: the sha256 of the final DEF and GDS that make signoff built for release
# 6.0 (the layout of run sq-05), from which a metal-only ECO on the derivative starts
RELEASE_NAME := release 6.0
RELEASE_DEF_SHA256 := 9574ddda08b75ff04d7e0597f3cecb088b72f7d28331598aef117217f4b21a83
RELEASE_GDS_SHA256 := 5275886c5b4f6dbeff5d5f50bb0ba3e520699a68c3c76c541ce5ecb4d5b5c4f3

# the abstract, byte for byte: the sha256 of the LEF that make views builds for release 5.0, and the pin
# (clk) that its self-test moves by one grid step
ABSTRACT_RELEASE := release 5.0
ABSTRACT_SHA256 := ba43eedfb377ea2d014d19bf165b225292c29ef769446ad4ee723dbd2246eb92
ABSTRACT_SELFTEST_PIN := RECT  0 92.88 0.5 92.904
ABSTRACT_SELFTEST_MOVED := RECT  0 92.882 0.5 92.906
