# ============================================================================
# ofb_slice_derivative.toml : sign-off settings that the compact derivative's
# slice partition shares between its configurations (compact, release 2.x,
# and fast, release 3.0); included by ofb_slice_compact.toml and
# ofb_slice_fast.toml
# ============================================================================

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset synchronizer or test mux; the port keeps the scan interface the same at both levels"
