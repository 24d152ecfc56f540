include = "signoff/sts.limits.toml"
design = "build/sts_q10/design.json"
name = "sts-q10"

# function checks only, at the deepest accepted stripe queue: make q10-function

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement, and scan_out is tied low in the RTL"
