include = ["signoff/cacao_fec_eco2.limits.toml"]
name = "cacao_fec_eco2"
design = "design.json"

# the trial changes no function, so the release's own netlist is the reference
[files]
synth = "build/flow/synth/cacao_fec.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cacao_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cacao_fec_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# The level above feeds every M9 strap through its bumps every 40 um along the strap. VDD straps stand every
# 10 um from x = 6.16 um and VSS straps 5 um east of them, over the full core height.
[power]
sources.VDD = [
    ["M9", 6.16, 14.0], ["M9", 6.16, 54.0], ["M9", 6.16, 94.0], ["M9", 6.16, 134.0],
    ["M9", 16.16, 14.0], ["M9", 16.16, 54.0], ["M9", 16.16, 94.0], ["M9", 16.16, 134.0],
    ["M9", 26.16, 14.0], ["M9", 26.16, 54.0], ["M9", 26.16, 94.0], ["M9", 26.16, 134.0],
    ["M9", 36.16, 14.0], ["M9", 36.16, 54.0], ["M9", 36.16, 94.0], ["M9", 36.16, 134.0],
    ["M9", 46.16, 14.0], ["M9", 46.16, 54.0], ["M9", 46.16, 94.0], ["M9", 46.16, 134.0],
    ["M9", 56.16, 14.0], ["M9", 56.16, 54.0], ["M9", 56.16, 94.0], ["M9", 56.16, 134.0],
    ["M9", 66.16, 14.0], ["M9", 66.16, 54.0], ["M9", 66.16, 94.0], ["M9", 66.16, 134.0],
    ["M9", 76.16, 14.0], ["M9", 76.16, 54.0], ["M9", 76.16, 94.0], ["M9", 76.16, 134.0],
    ["M9", 86.16, 14.0], ["M9", 86.16, 54.0], ["M9", 86.16, 94.0], ["M9", 86.16, 134.0],
    ["M9", 96.16, 14.0], ["M9", 96.16, 54.0], ["M9", 96.16, 94.0], ["M9", 96.16, 134.0],
    ["M9", 106.16, 14.0], ["M9", 106.16, 54.0], ["M9", 106.16, 94.0], ["M9", 106.16, 134.0],
    ["M9", 116.16, 14.0], ["M9", 116.16, 54.0], ["M9", 116.16, 94.0], ["M9", 116.16, 134.0],
    ["M9", 126.16, 14.0], ["M9", 126.16, 54.0], ["M9", 126.16, 94.0], ["M9", 126.16, 134.0],
    ["M9", 136.16, 14.0], ["M9", 136.16, 54.0], ["M9", 136.16, 94.0], ["M9", 136.16, 134.0],
    ["M9", 146.16, 14.0], ["M9", 146.16, 54.0], ["M9", 146.16, 94.0], ["M9", 146.16, 134.0],
    ["M9", 156.16, 14.0], ["M9", 156.16, 54.0], ["M9", 156.16, 94.0], ["M9", 156.16, 134.0],
    ["M9", 166.16, 14.0], ["M9", 166.16, 54.0], ["M9", 166.16, 94.0], ["M9", 166.16, 134.0],
    ["M9", 176.16, 14.0], ["M9", 176.16, 54.0], ["M9", 176.16, 94.0], ["M9", 176.16, 134.0],
    ["M9", 186.16, 14.0], ["M9", 186.16, 54.0], ["M9", 186.16, 94.0], ["M9", 186.16, 134.0],
    ["M9", 196.16, 14.0], ["M9", 196.16, 54.0], ["M9", 196.16, 94.0], ["M9", 196.16, 134.0],
    ["M9", 206.16, 14.0], ["M9", 206.16, 54.0], ["M9", 206.16, 94.0], ["M9", 206.16, 134.0],
    ["M9", 216.16, 14.0], ["M9", 216.16, 54.0], ["M9", 216.16, 94.0], ["M9", 216.16, 134.0],
    ["M9", 226.16, 14.0], ["M9", 226.16, 54.0], ["M9", 226.16, 94.0], ["M9", 226.16, 134.0],
]
sources.VSS = [
    ["M9", 11.16, 14.0], ["M9", 11.16, 54.0], ["M9", 11.16, 94.0], ["M9", 11.16, 134.0],
    ["M9", 21.16, 14.0], ["M9", 21.16, 54.0], ["M9", 21.16, 94.0], ["M9", 21.16, 134.0],
    ["M9", 31.16, 14.0], ["M9", 31.16, 54.0], ["M9", 31.16, 94.0], ["M9", 31.16, 134.0],
    ["M9", 41.16, 14.0], ["M9", 41.16, 54.0], ["M9", 41.16, 94.0], ["M9", 41.16, 134.0],
    ["M9", 51.16, 14.0], ["M9", 51.16, 54.0], ["M9", 51.16, 94.0], ["M9", 51.16, 134.0],
    ["M9", 61.16, 14.0], ["M9", 61.16, 54.0], ["M9", 61.16, 94.0], ["M9", 61.16, 134.0],
    ["M9", 71.16, 14.0], ["M9", 71.16, 54.0], ["M9", 71.16, 94.0], ["M9", 71.16, 134.0],
    ["M9", 81.16, 14.0], ["M9", 81.16, 54.0], ["M9", 81.16, 94.0], ["M9", 81.16, 134.0],
    ["M9", 91.16, 14.0], ["M9", 91.16, 54.0], ["M9", 91.16, 94.0], ["M9", 91.16, 134.0],
    ["M9", 101.16, 14.0], ["M9", 101.16, 54.0], ["M9", 101.16, 94.0], ["M9", 101.16, 134.0],
    ["M9", 111.16, 14.0], ["M9", 111.16, 54.0], ["M9", 111.16, 94.0], ["M9", 111.16, 134.0],
    ["M9", 121.16, 14.0], ["M9", 121.16, 54.0], ["M9", 121.16, 94.0], ["M9", 121.16, 134.0],
    ["M9", 131.16, 14.0], ["M9", 131.16, 54.0], ["M9", 131.16, 94.0], ["M9", 131.16, 134.0],
    ["M9", 141.16, 14.0], ["M9", 141.16, 54.0], ["M9", 141.16, 94.0], ["M9", 141.16, 134.0],
    ["M9", 151.16, 14.0], ["M9", 151.16, 54.0], ["M9", 151.16, 94.0], ["M9", 151.16, 134.0],
    ["M9", 161.16, 14.0], ["M9", 161.16, 54.0], ["M9", 161.16, 94.0], ["M9", 161.16, 134.0],
    ["M9", 171.16, 14.0], ["M9", 171.16, 54.0], ["M9", 171.16, 94.0], ["M9", 171.16, 134.0],
    ["M9", 181.16, 14.0], ["M9", 181.16, 54.0], ["M9", 181.16, 94.0], ["M9", 181.16, 134.0],
    ["M9", 191.16, 14.0], ["M9", 191.16, 54.0], ["M9", 191.16, 94.0], ["M9", 191.16, 134.0],
    ["M9", 201.16, 14.0], ["M9", 201.16, 54.0], ["M9", 201.16, 94.0], ["M9", 201.16, 134.0],
    ["M9", 211.16, 14.0], ["M9", 211.16, 54.0], ["M9", 211.16, 94.0], ["M9", 211.16, 134.0],
    ["M9", 221.16, 14.0], ["M9", 221.16, 54.0], ["M9", 221.16, 94.0], ["M9", 221.16, 134.0],
    ["M9", 231.16, 14.0], ["M9", 231.16, 54.0], ["M9", 231.16, 94.0], ["M9", 231.16, 134.0],
]

# the change is made in metal only, on the routed release database
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
