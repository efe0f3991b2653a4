# Carrier recovery block, sign-off settings shared by every configuration

# clk_axi is clk_core divided by two in the chip's clock controller, edge-aligned
related_clocks = [["clk_core", "clk_axi"]]

[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

# Run-time copies of the SRAM LEFs with gate areas on every input, which the
# layout repaired antennas against. The slow and fast SRAM views are the
# kit's typical view scaled by the standard cells' corner factors
# (specification, SRAM timing at the slow and fast corners).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/flow/macros/signoff/ss_100C_1v60/sky130_sram_2kbyte_1rw1r_32x512_8.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/flow/macros/signoff/ff_n40C_1v95/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/flow/macros/signoff/ss_100C_1v60/sky130_sram_1kbyte_1rw1r_32x256_8.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/flow/macros/signoff/ff_n40C_1v95/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low response bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register map is word-addressed, so the byte offset inside a word is not decoded"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SRAM pins whose 0.04 ns slew limit no cell meets
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the typical-only SRAM Liberty limits its address and mask pins to 0.04 ns of slew, which no standard cell drives; they are held to the SDC's 0.5 ns limit, the library's own figure for the macros' other inputs"

# Budgets of the ports that the specification leaves to the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 14.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ddc_*"
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "dem_*"
modes = ["shift"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 14.1]
output_ns = [0.0, 14.1]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 14.1]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "each reset pin reaches only two-flop synchronizers, which assert and release the reset on their own clock's edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so the tester drives every reset from the pins"

# The kit's SRAM models time their read data and output hold with delays,
# which the mutation flow would otherwise drop.
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the kit's model drives read data after the falling edge by a delay"

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "the kit's model drives read data after the falling edge by a delay"

# Coverage items that no input reaches
[[coverage.exclude]]
module = "loop_discriminator"
text = ["c2_costas > LIMIT18", "c2_costas < -LIMIT18"]
reason = "the Costas error is the difference of |I| and |Q| of a symbol saturated to plus or minus 32767, so it never leaves plus or minus 32767"

[[coverage.exclude]]
module = "acq_control"
text = ["default: begin"]
reason = "st_phase is only ever loaded with the twelve defined phase codes"

[[coverage.exclude]]
module = "fft_engine"
text = ["if (rst_n) begin"]
reason = "the bank hazard assertions run on the FFT's gated clock, whose enable the core reset clears at once, so no fft_clk edge comes while rst_n is low"

[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? rst_in_n : stages[1]"]
reason = "test_mode is a static pin that is 1 only in scan shift, which the functional bench does not run"
