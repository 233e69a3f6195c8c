DESIGN := cacao_fec
include flow/lib/kit.mk

# outline, fixed at the RTL freeze (floorplan chapter)
DIE_AREA := 0 0 236.736 147.960
CORE_AREA := 2.160 1.350 234.576 146.610
export DIE_AREA CORE_AREA

# global placement's target density, and the spare pool's clusters: lanes, spine, control and output
PLACE_DENSITY := 0.62
SPARE_CLUSTERS := 64 10 4 5
export PLACE_DENSITY SPARE_CLUSTERS

# the level's build folders
BUILD ?= build/flow
METAL_ECO_BUILD := build/metal_eco

# the release's layout, byte for byte: the sha256 of the final DEF and GDS that make signoff built for release
# 6.0 (the layout of run route-21), from which every metal-only ECO starts
RELEASE_NAME := release 6.0
RELEASE_DEF_SHA256 := 8f4d73e4912341050543b53fd9ecac298558c789d33b683f6e91c58b8c66b4e4
RELEASE_GDS_SHA256 := 478adf4f3c5d0218b8d7e038d6d4582de59a31cc9f3f31b6d808d034f1a0e878

# the abstract stays release 1.0's, byte for byte: the sha256 of the LEF that make views built at 169b687,
# and the pin that its self-test moves by one grid step
ABSTRACT_RELEASE := release 1.0
ABSTRACT_SHA256 := d1c2c77a0228dbdec671c2ed4ecd5533e3b42bed86b02fe547fc1d96e9752e4f
ABSTRACT_SELFTEST_PIN := RECT  0 73.968 0.5 73.992
ABSTRACT_SELFTEST_MOVED := RECT  0 73.970 0.5 73.994
