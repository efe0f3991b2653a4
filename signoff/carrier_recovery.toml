# Carrier recovery block, sign-off configuration for both revisions
include = ["signoff/carrier_recovery.limits.toml", "signoff/$variant.toml"]
name = "carrier_recovery-$variant"
design = "design.json"
patience = 3

# clk_axi is clk_core divided by two in the chip's clock controller, edge-aligned
related_clocks = [["clk_core", "clk_axi"]]

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so the tester drives every reset from the pins"
