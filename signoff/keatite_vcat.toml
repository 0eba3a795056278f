include = "signoff/keatite_vcat.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/keatite_vcat.v"
odb = "build/flow/final/keatite_vcat.odb"
gds = "build/flow/final/keatite_vcat.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CORNERS
# The kit's three corners, each with the pad cells' Liberty of the same process corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORTS THE LIMITS LEAVE OPEN
# INTN and SMISO see the same 10 pF board load as the system bus.
[[timing.port]]
name = ["INTN", "SMISO"]
load_ff = 10000

# Scan shift at 20 MHz: scan inputs on the line bus and SPI inputs, scan outputs on the
# system bus and SMISO, timed by the tester at the pins (the default for pads).
[[timing.port]]
name = ["LD*", "LSPE", "LJ1", "SCSN", "SMOSI"]
modes = ["shift"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = ["SD*", "SGRP*", "SVAL", "SMISO"]
modes = ["shift"]
output_ns = [-2.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "SCLKO"
modes = ["shift"]
load_ff = 10000

# SCAN
# Chains are stitched after placement. In test mode SD[n] shows the end of
# chain n through a mux that the flow adds in front of the pad.
[[inserted]]
hold = { TEST = 0, SCAN_EN = 0 }
ports = []
stage = "layout"
reason = "scan chains and the SD test muxes are added by the flow after placement"
