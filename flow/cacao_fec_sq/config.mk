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
# 5.0 (the layout of run sq-04), from which a metal-only ECO on the derivative starts
RELEASE_NAME := release 5.0
RELEASE_DEF_SHA256 := c4764cd39b5f0c8f80060590898dd3993fb80082c1b3eea735fed275595a3da5
RELEASE_GDS_SHA256 := 7aa770d6e3d951b9296d7a63b4e4a0dadf3f3efb1181e1564ea54492a3a316fc

# the abstract, byte for byte: the sha256 of the LEF that make views builds for release 5.0, and the pin
# (clk) that its self-test moves by one grid step
ABSTRACT_RELEASE := release 5.0
ABSTRACT_SHA256 := ba43eedfb377ea2d014d19bf165b225292c29ef769446ad4ee723dbd2246eb92
ABSTRACT_SELFTEST_PIN := RECT  0 92.88 0.5 92.904
ABSTRACT_SELFTEST_MOVED := RECT  0 92.882 0.5 92.906
