# ==============================================================================
# clic.toml: sign-off configuration of the clic block
# ==============================================================================

include = "signoff/clic.limits.toml"
design  = "design.json"
patience = 4

# ------------------------------------------------------------------ files

[files]
synth = "build/clic/synth.v"
odb   = "build/clic/6_final.odb"
gds   = "build/clic/6_final.gds"

# ------------------------------------------------------------------ modes

[[mode]]
name = "func"
sdc  = ["constraints/clic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clic_shift.sdc"]

# ------------------------------------------------------------------ macros

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------ scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
